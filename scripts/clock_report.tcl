# Clock skew, insertion delay, SRAM lead and free leaf places of the routed block

source [file join [file dirname [info script]] .. flow clock_tree.tcl]

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set skew_limit 0.150
# Mean core_clk insertion at the slow corner (README, targets)
set insertion_limit 2.850
set fanout_limit 8
# ECO leaves hold at most six sinks on the base, and the kit's eight once an
# ECO has hung its registers on them
set eco_limit [expr {[info exists ::env(CLOCK_LEAF_LIMIT)] ? $::env(CLOCK_LEAF_LIMIT) : 6}]
set eco_regions {
    registers {u_registers.*}
    shadow {u_sequencer.ksel* u_sequencer.alpha*}
    compare {u_threshold.compare*}
    accumulators {u_covariance.accumulator*}
}

foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Tree delay alone, without the source latency of the constraints
set_clock_latency -source 0 [all_clocks]

set block [ord::get_db_block]
set failures {}
set report [open $::env(CLOCK_REPORT) w]

proc say {line} {
    puts $line
    puts $::report $line
}

proc midway {iterm} {
    set pin [sta::find_pin [iterm_name $iterm]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "clock_report: no clock arrival at [iterm_name $iterm]"
    }
    return [expr {($late + $early) / 2.0}]
}

# Slew limit on clock paths, if the constraints set one
set slew_limit ""
set constraints [read [open $::env(CLOCK_SDC)]]
foreach line [split $constraints "\n"] {
    if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s} $line]
        && [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
        set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
    }
}

# Skew and insertion delay
set means {}
foreach clock {core_clk axi_clk} {
    set root [[$block findBTerm $clock] getNet]
    set arrivals {}
    set records [walk_clock_tree $root]
    foreach record $records {
        foreach iterm [lindex $record 5] {
            lappend arrivals [midway $iterm]
        }
    }
    set count [llength $arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set skew [expr {$latest - $earliest}]
    dict set means $clock $mean
    set verdict ok
    if {$corner eq "slow" && $skew > $skew_limit} {
        set verdict FAIL
        lappend failures [format "%s skew %.3f ns over %.3f ns at %s in %s" $clock $skew $skew_limit $corner $mode]
    }
    if {$clock eq "core_clk" && $mode eq "func" && $corner eq "slow" && $mean >= $insertion_limit} {
        set verdict FAIL
        lappend failures [format "%s mean insertion %.3f ns not below %.3f ns at %s in %s" $clock $mean \
                              $insertion_limit $corner $mode]
    }
    say [format "%-5s %-4s %-8s registers %5d  insertion %.3f ns (%.3f to %.3f)  skew %.3f ns  %s" \
             $mode $corner $clock $count $mean $earliest $latest $skew $verdict]

    # Slew at every pin of the tree
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach record $records {
        lassign $record net driver depth gated repeaters registers macros
        set pins [concat $repeaters $registers $macros]
        if {$driver ne "NULL"} {
            lappend pins $driver
        }
        foreach iterm $pins {
            set slew [get_property [sta::find_pin [iterm_name $iterm]] slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [iterm_name $iterm]
            }
            if {$slew_limit ne "" && $slew > $slew_limit} {
                incr over
            }
        }
    }
    if {$over > 0} {
        lappend failures [format "%s: %d clock-tree pins over the slew limit of %.3f ns at %s in %s, worst %.3f ns at %s" \
                              $clock $over $slew_limit $corner $mode $worst $worst_pin]
    }
    set limit_text [expr {$slew_limit eq "" ? "no limit in the constraints" : "limit $slew_limit ns"}]
    say [format "%-5s %-4s %-8s worst clock-tree slew %.3f ns at %s (%s)" $mode $corner $clock $worst $worst_pin $limit_text]
}
say [format "%-5s %-4s axi_clk mean arrival minus core_clk: %+.3f ns" $mode $corner \
         [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]]

# SRAM clock lead over the core_clk registers
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set lead [expr {[dict get $means core_clk] - [midway [$inst findITerm A_CLK]]}]
    say [format "%-5s %-4s SRAM %-28s leads by %.3f ns" $mode $corner [$inst getName] $lead]
}

# Free leaf places in the ECO regions
if {$mode eq "func" && $corner eq "slow"} {
    set leaves {}
    foreach clock {core_clk axi_clk} {
        foreach record [walk_clock_tree [[$block findBTerm $clock] getNet]] {
            lassign $record net driver depth gated repeaters registers macros others
            if {[llength $registers] > 0} {
                lappend leaves [list $net [expr {[llength $repeaters] + [llength $registers]
                                                 + [llength $macros] + [llength $others]}] $registers]
            }
        }
    }
    foreach {region patterns} $eco_regions {
        set count 0
        set flops 0
        set free 0
        set fullest 0
        foreach leaf $leaves {
            lassign $leaf net loads registers
            set inside 0
            foreach iterm $registers {
                foreach pattern $patterns {
                    if {[string match $pattern [[$iterm getInst] getName]]} {
                        incr inside
                        break
                    }
                }
            }
            if {$inside == 0} {
                continue
            }
            incr count
            incr flops $inside
            incr free [expr {$fanout_limit - $loads}]
            set fullest [expr {max($fullest, $loads)}]
            if {$loads > $eco_limit} {
                lappend failures "leaf [$net getName] over the $region region has $loads sinks, over $eco_limit"
            }
        }
        if {$count == 0} {
            lappend failures "no leaf reaches the $region region"
        }
        say [format "leaves %-12s %4d flops on %3d leaves, at most %d sinks, %4d free places" \
                 $region $flops $count $fullest $free]
    }
}

foreach failure $failures {
    say "FAIL $failure"
}
close $report
if {[llength $failures] > 0} {
    exit 1
}
