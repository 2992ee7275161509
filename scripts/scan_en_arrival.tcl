# Arrival of scan_en at every scan flop and clock gate, and the tester's window around the capture edge

set corner $::env(MEASURE_CORNER)
set inputs [concat $::env(MEASURE_LEFS) $::env(MEASURE_LIBS) \
                [list $::env(MEASURE_DEF) $::env(MEASURE_SPEF) $::env(MEASURE_SDC)]]
foreach path $inputs {
    if {![file readable $path]} {
        puts "FAIL scan_en_arrival: missing input $path"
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

# Capture mode
# The shift constraints with scan_en free. Its edges leave the tester with
# the core_clk edge at the pin, so every figure below counts from there.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -max 0.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]

set block [ord::get_db_block]
set flops {}
set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set pin [get_pins "[$inst getName]/SCE"]
    if {[string match sg13g2_sdf* $master]} {
        lappend flops $pin
    } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend gates $pin
    } else {
        puts "FAIL scan_en_arrival: [$inst getName] ($master) has an SCE pin of no known kind"
        exit 1
    }
}
if {[llength $flops] == 0} {
    puts "FAIL scan_en_arrival: no scan flops in $::env(MEASURE_DEF)"
    exit 1
}

set report [open $::env(MEASURE_REPORT) w]
set table [open [file rootname $::env(MEASURE_REPORT)].tsv w]
puts $table [join {corner kind pin clock port_edge check sce_edge arrival clock_insertion margin uncertainty window slack} \t]

proc say {line} {
    puts $line
    puts $::report $line
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# Sorted values at 0, 10, 50, 90 and 100 percent
proc spread {values} {
    set sorted [lsort -real $values]
    set last [expr {[llength $sorted] - 1}]
    return [lmap share {0.0 0.1 0.5 0.9 1.0} {lindex $sorted [expr {int(round($share * $last))}]}]
}

# Window per pin
# The setup window is how long before the capture edge at the core_clk pin
# scan_en must change, and the hold window how long after an edge it must
# stay. Both leave the clock uncertainty out, which is printed beside them.
set failures {}
set units [dict create]
foreach {kind pins} [list flop $flops gate $gates] {
    if {[llength $pins] == 0} {
        continue
    }
    foreach {check delay} {setup max hold min} {
        foreach port_edge {rise fall} {
            set ends [sta::find_timing_paths -${port_edge}_from [get_ports scan_en] -to $pins -path_delay $delay \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            set reached [llength $ends]
            if {$reached != [llength $pins]} {
                lappend failures "$kind $check, port $port_edge: $reached of [llength $pins] SCE pins reached from scan_en"
            }
            set arrivals {}
            set insertions {}
            set windows {}
            set worst ""
            foreach end $ends {
                set arrival [ns [$end data_arrival_time]]
                set insertion [ns [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
                set margin [ns [$end margin]]
                set slack [ns [$end slack]]
                set required [ns [$end data_required_time]]
                set clock_time [ns [$end target_clk_time]]
                if {$check eq "setup"} {
                    set window [expr {$arrival + $margin - $insertion}]
                    set uncertainty [expr {$clock_time + $insertion - $margin - $required}]
                } else {
                    set window [expr {$insertion + $margin - $arrival}]
                    set uncertainty [expr {$required - $clock_time - $insertion - $margin}]
                }
                foreach value [list $arrival $insertion $margin $slack $window] {
                    if {![string is double -strict $value]} {
                        lappend failures "$kind $check: no figure at [get_full_name [$end pin]]"
                    }
                }
                set name [get_full_name [$end pin]]
                set clock [get_name [$end target_clk]]
                lappend arrivals $arrival
                set unit [lindex [split $name .] 0]
                if {$check eq "setup" && (![dict exists $units $unit] || $window > [dict get $units $unit])} {
                    dict set units $unit $window
                }
                lappend insertions $insertion
                lappend windows $window
                if {$worst eq "" || $window > [lindex $worst 0]} {
                    set worst [list $window $name $clock $arrival $insertion $margin $uncertainty [$end end_transition]]
                }
                puts $table [join [list $corner $kind $name $clock $port_edge $check [$end end_transition] \
                                       [format %.4f $arrival] [format %.4f $insertion] [format %.4f $margin] \
                                       [format %.4f $uncertainty] [format %.4f $window] [format %.4f $slack]] \t]
            }
            if {$reached == 0} {
                continue
            }
            lassign $worst window name clock arrival insertion margin uncertainty sce_edge
            say [format "%-4s %-4s %-5s port %-4s pins %5d  arrival %s  insertion %s  window %s ns" \
                     $corner $kind $check $port_edge $reached \
                     [join [lmap value [spread $arrivals] {format %.3f $value}] /] \
                     [join [lmap value [spread $insertions] {format %.3f $value}] /] \
                     [join [lmap value [spread $windows] {format %+.3f $value}] /]]
            say [format "%-4s %-4s %-5s port %-4s worst %+.3f ns (%+.3f with %.3f uncertainty) at %s (%s, SCE %s): arrival %.3f, %s %.3f, insertion %.3f" \
                     $corner $kind $check $port_edge $window [expr {$window + $uncertainty}] $uncertainty \
                     $name $clock $sce_edge $arrival $check $margin $insertion]
        }
    }
}

# Worst setup window by unit, flops and clock gates together
foreach unit [lsort [dict keys $units]] {
    say [format "%-4s unit %-18s setup window %+.3f ns" $corner $unit [dict get $units $unit]]
}

close $table
foreach failure $failures {
    say "FAIL $failure"
}
close $report
if {[llength $failures] > 0} {
    exit 1
}
