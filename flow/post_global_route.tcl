# Clock arrival spread on the global routes, for judging a run before it is
# routed in detail

source [file join [file dirname [info script]] clock_tree.tcl]

set block [ord::get_db_block]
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
