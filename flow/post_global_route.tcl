# Taps balanced again on the global routes, then the clock arrival spread
# for judging a run before it is routed in detail

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] tap_balance.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The long trunk wires route a little differently by channel, which the
# placement estimates cannot see.
global_route -start_incremental
balance_taps -global_routing 0
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach clock {core_clk axi_clk} {
    set arrivals {}
    foreach record [walk_clock_tree [[$block findBTerm $clock] getNet]] {
        foreach iterm [lindex $record 5] {
            lappend arrivals [late_arrival $iterm]
        }
    }
    puts [format "post_global_route: %s registers %.3f to %.3f ns (late, with the source latency)" $clock \
              [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Spares as inserted
source [file join [file dirname [info script]] spare_check.tcl]
