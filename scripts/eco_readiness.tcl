# Setup slack and free clock leaf places in the ECO regions of the routed block

source [file join [file dirname [info script]] .. flow clock_tree.tcl]

set inputs [concat $::env(MEASURE_LEFS) $::env(MEASURE_LIBS) \
                [list $::env(MEASURE_DEF) $::env(MEASURE_SPEF) $::env(MEASURE_SDC)]]
foreach path $inputs {
    if {![file readable $path]} {
        puts "FAIL eco_readiness: missing input $path"
        exit 1
    }
}

foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_def $::env(MEASURE_DEF)
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

set stage [expr {[info exists ::env(MEASURE_ECO_STAGE)] ? $::env(MEASURE_ECO_STAGE) : "before"}]
set compare_margin 0.5
set fanout_limit 8
set eco_limit 6
set regions {
    compare {u_threshold.compare*}
    accumulators {u_covariance.accumulator*}
    shadow {u_sequencer.alpha* u_sequencer.ksel*}
    registers {u_registers.*}
}

set block [ord::get_db_block]
set depths [dict create]
set failures {}
set report [open $::env(MEASURE_REPORT) w]
set table [open [file rootname $::env(MEASURE_REPORT)].tsv w]
puts $table [join {region buffer net level flops other_loads free_to_8 free_to_6} \t]

proc say {line} {
    puts $line
    puts $::report $line
}

proc in_region {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Registers of each region
set members [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
    }
    foreach {region patterns} $regions {
        if {[in_region [$inst getName] $patterns]} {
            dict lappend members $region $inst
        }
    }
}

# Worst setup slack into each region
foreach {region patterns} $regions {
    if {![dict exists $members $region]} {
        lappend failures "no registers match the $region region ($patterns)"
        continue
    }
    set cells [get_cells [lmap inst [dict get $members $region] {$inst getName}]]
    set ends [sta::find_timing_paths -to $cells -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
        lappend failures "no timed path into the $region region"
        continue
    }
    set worst ""
    set slacks {}
    foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        if {![string is double -strict $slack]} {
            lappend failures "no slack at [get_full_name [$end pin]]"
            continue
        }
        lappend slacks $slack
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $end]
        }
    }
    lassign $worst slack end
    set start [get_full_name [$end startpoint]]
    set under [llength [lmap value $slacks {expr {$value < $compare_margin ? $value : [continue]}}]]
    say [format "slack %-12s %4d registers %4d endpoints  worst %+.3f ns at %s from %s (%s to %s)  %d endpoints under %.1f ns" \
             $region [llength [dict get $members $region]] [llength $ends] $slack [get_full_name [$end pin]] $start \
             [get_name [$end source_clk]] [get_name [$end target_clk]] $under $compare_margin]
    if {$region eq "compare" && $slack < $compare_margin} {
        lappend failures [format "compare-and-zero slack %+.3f ns under the %.1f ns kept for the tap-floor change" \
                              $slack $compare_margin]
    }
}

# Cells on the data side of a path, from the startpoint's output to the endpoint
# The path's pins run from the clock source, so counting starts at the
# startpoint's output.
proc logic_levels {end} {
    set start [get_full_name [$end startpoint]]
    set levels -1
    foreach pin [[$end path] pins] {
        if {$levels < 0} {
            if {[get_full_name $pin] eq $start} {
                set levels 0
            }
        } elseif {[get_property $pin direction] eq "output"} {
            incr levels
        }
    }
    return $levels
}

proc describe {label end} {
    say [format "floor %-8s %+.3f ns  %s -> %s  %d logic levels" $label [expr {[$end slack] * 1e9}] \
             [get_full_name [$end startpoint]] [get_full_name [$end pin]] [logic_levels $end]]
}

# Paths through the floor compare
# ECO (a) feeds the copy of the floor in the compare stage into the
# compare-and-zero logic, so the worst path out of those registers and the
# worst path into the stage's registers are given, with their logic levels.
# On the metal-only revision the floor copy is held by spare flops, which
# MEASURE_FLOOR_CELLS names.
if {$stage eq "after"} {
    if {[info exists ::env(MEASURE_FLOOR_CELLS)] && $::env(MEASURE_FLOOR_CELLS) ne ""} {
        set floor [get_cells -quiet $::env(MEASURE_FLOOR_CELLS)]
    } else {
        set floor [get_cells -quiet u_threshold.power_floor*]
    }
    if {[llength $floor] == 0} {
        lappend failures "no u_threshold.power_floor registers: ECO (a) is not in this layout"
    } else {
        set ends [sta::find_timing_paths -from $floor -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            lappend failures "no timed path out of the floor registers"
        } else {
            describe "from" [lindex $ends 0]
        }
        set compare [get_cells [lmap inst [dict get $members compare] {$inst getName}]]
        set ends [sta::find_timing_paths -to $compare -path_delay max -group_path_count 1 -endpoint_path_count 1]
        describe "into" [lindex $ends 0]
    }
    close $table
    foreach failure $failures {
        say "FAIL $failure"
    }
    close $report
    exit [expr {[llength $failures] > 0}]
}

# Leaf buffers of each region
# The tree builder may have grown a small tree below a leaf buffer, so every
# net under it that drives registers counts as one of its leaves.
foreach {region patterns} $regions {
    set buffers 0
    set leaves 0
    set flops 0
    set free_to_8 0
    set free_to_6 0
    set sizes [dict create]
    set on_leaf {}
    foreach inst [$block getInsts] {
        if {![regexp "^eco_leaf_${region}_\[0-9\]+\$" [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            lappend failures "[$inst getName] drives nothing"
            continue
        }
        incr buffers
        set depth 0
        foreach record [walk_clock_tree $net] {
            lassign $record leaf_net driver level gated repeaters registers macros others
            set depth [expr {max($depth, $level)}]
            if {[llength $registers] == 0} {
                continue
            }
            set loads [expr {[llength $repeaters] + [llength $registers] + [llength $macros] + [llength $others]}]
            set count 0
            foreach iterm $registers {
                if {[in_region [[$iterm getInst] getName] $patterns]} {
                    incr count
                    lappend on_leaf [[$iterm getInst] getName]
                }
            }
            incr leaves
            incr flops $count
            incr free_to_8 [expr {max(0, $fanout_limit - $loads)}]
            incr free_to_6 [expr {max(0, $eco_limit - $loads)}]
            dict incr sizes $loads
            if {$loads > $eco_limit} {
                lappend failures "[$leaf_net getName] below [$inst getName] drives $loads sinks, over $eco_limit"
            }
            puts $table [join [list $region [$inst getName] [$leaf_net getName] $level $count \
                                   [expr {$loads - $count}] [expr {max(0, $fanout_limit - $loads)}] \
                                   [expr {max(0, $eco_limit - $loads)}]] \t]
        }
        dict incr depths $region,$depth
    }
    if {$buffers == 0} {
        lappend failures "no eco_leaf_${region}_* buffer in the layout"
        continue
    }
    set off_leaf [expr {[llength [dict get $members $region]] - [llength [lsort -unique $on_leaf]]}]
    set histogram [join [lmap size [lsort -integer [dict keys $sizes]] {format "%d:%d" $size [dict get $sizes $size]}] " "]
    set grown [expr {$buffers - ([dict exists $depths $region,0] ? [dict get $depths $region,0] : 0)}]
    say [format "leaves %-12s %4d flops under %3d buffers (%d with a tree below) on %3d leaf nets (sinks:nets %s)" \
             $region $flops $buffers $grown $leaves $histogram]
    say [format "leaves %-12s free places %4d to %d and %4d to %d, %d region flops on other nets" \
             $region $free_to_8 $fanout_limit $free_to_6 $eco_limit $off_leaf]
    if {$off_leaf > 0} {
        lappend failures "$off_leaf flops of the $region region hang on no eco_leaf_${region}_* buffer"
    }
}

close $table
foreach failure $failures {
    say "FAIL $failure"
}
close $report
if {[llength $failures] > 0} {
    exit 1
}
