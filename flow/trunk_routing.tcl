# Trunk wires matched by level
# The trunks are alike by construction, but the router took the north spine
# through many more layer changes than the south one, which left the north
# taps 170 ps later before any balance. Every trunk net is kept to Metal4
# and Metal5, and the nets of one clock and level, in both channels, are
# routed to the length of the longest of them.

proc trunk_levels {} {
    set block [ord::get_db_block]
    set levels [dict create]
    foreach clock {core_clk axi_clk} {
        set pending [list [list [[$block findBTerm $clock] getNet] 0]]
        while {[llength $pending] > 0} {
            set pending [lassign $pending entry]
            lassign $entry net level
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [$inst getName]
                if {![string match "${clock}_*" $name] || [regexp {_tap_[0-9]+} $name]} {
                    continue
                }
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    dict lappend levels "$clock $level" $output
                    lappend pending [list $output [expr {$level + 1}]]
                }
            }
        }
    }
    return $levels
}

set matched 0
dict for {key nets} [expr {$::env(TRUNK_MATCHED_ROUTING) ? [trunk_levels] : {}}] {
    set_net_routing -layers Metal4-Metal5 -match_length 10 [lmap net $nets {$net getName}]
    incr matched [llength $nets]
}
puts "trunk_routing: $matched trunk nets on Metal4 and Metal5, matched by level"
