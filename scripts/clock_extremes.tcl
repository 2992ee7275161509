# The latest and earliest core_clk registers of the routed block, with the
# clock net that feeds each and its driver, for tracing a skew figure of the
# clock report. Same inputs as scripts/clock_report.tcl (CLOCK_* variables),
# and CLOCK_EXTREMES, the number of registers listed at each end.

source [file join [file dirname [info script]] .. flow clock_tree.tcl]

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
set_clock_latency -source 0 [all_clocks]

set block [ord::get_db_block]
set count $::env(CLOCK_EXTREMES)
set rows {}
foreach record [walk_clock_tree [[$block findBTerm core_clk] getNet]] {
    lassign $record net driver depth gated repeaters registers
    set driver_name [expr {$driver eq "NULL" ? "-" : [iterm_name $driver]}]
    foreach iterm $registers {
        set pin [sta::find_pin [iterm_name $iterm]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "clock_extremes: no clock arrival at [iterm_name $iterm]"
        }
        lappend rows [list [expr {($late + $early) / 2.0}] [iterm_name $iterm] [$net getName] $driver_name $depth]
    }
}
if {[llength $rows] == 0} {
    error "clock_extremes: no core_clk register found"
}
set rows [lsort -real -index 0 $rows]
puts [format "clock_extremes: %d core_clk registers" [llength $rows]]
foreach {label part} [list latest [lreverse [lrange $rows end-[expr {$count - 1}] end]] earliest [lrange $rows 0 [expr {$count - 1}]]] {
    foreach row $part {
        lassign $row arrival name net driver depth
        puts [format "%-8s %.3f ns  %s  on %s (driver %s, depth %d)" $label $arrival $name $net $driver $depth]
    }
}
