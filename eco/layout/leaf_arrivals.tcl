# Clock arrival by branch on the database that an ECO starts from
#
# A new register loads its leaf and that leaf's parent, and the router makes
# way for an ECO's new cells by moving the clock wires beside them. On the
# branches that hold the block's latest registers, either widens the
# register skew. In run 24, ECO (b) made the registers on
# eco_leaf_accumulators_48 2.5 ps later (2.8974 to 2.8999 ns at the slow
# corner). A trial that kept the new registers off that branch showed the
# same rise: the router had jogged clknet_3_0__f__000709_, two levels up,
# to reach the clock pin of a new register placed under it.
#
# This writes, for each leaf buffer, the latest register arrival among all
# leaves on its parent net; for each net of the tree, the latest register
# below it; and the latest register of its clock. The arrivals are at one
# corner, slow or fast, on the flow's copy of sign-off's extraction, midway
# between early and late as the clock report measures them. The latest
# registers differ by corner: with the slow corner alone, run 25's ECO (b)
# kept the base's skew at slow and typical but made it 4 ps wider at fast. The ECO stage keeps new
# registers off the late leaves, keeps new cells clear of the late nets'
# lower wires, and holds those wires while it routes.

source [file join [file dirname [info script]] .. .. flow clock_tree.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ARRIVAL_ODB)
# The constraints' drivers name the slow library, which the fast run does
# not load; a driver shifts every register alike, so both runs leave them out.
set stream [open $::env(ARRIVAL_SDC)]
set constraints [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*set_driving_cell\s}]
close $stream
set stream [open $::env(ARRIVAL_FILE).sdc w]
puts $stream [join $constraints "\n"]
close $stream
read_sdc $::env(ARRIVAL_FILE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. .. flow kit_resistance.tcl]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Parasitics as the flow's tree balance reads them: sign-off's extraction,
# with capacitance 12% over it at the slow corner. The run loads one corner,
# slow or fast, so that early and late arrivals are that corner's.
if {$::env(CORNERS) ni {slow fast}} {
    error "leaf_arrivals: run with the slow or the fast corner alone, not '$::env(CORNERS)'"
}
set spef $::env(ARRIVAL_FILE).spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
if {$::env(CORNERS) eq "slow"} {
    exec sed -i {0,/^\*C_UNIT 1 PF$/s//*C_UNIT 1.12 PF/} $spef
    if {[catch {exec grep -m1 -c {^\*C_UNIT 1.12 PF$} $spef}]} {
        error "leaf_arrivals: no capacitance unit line in $spef"
    }
}
read_spef $spef

set block [ord::get_db_block]

proc midway {iterm} {
    set pin [sta::find_pin [iterm_name $iterm]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "leaf_arrivals: no clock arrival at [iterm_name $iterm]"
    }
    return [expr {($late + $early) / 2.0}]
}

set stream [open $::env(ARRIVAL_FILE).part w]
puts $stream "# leaf BUFFER CLOCK: latest register on the leaf's parent net (ns), latest register of the clock (ns)"
puts $stream "# net NAME CLOCK: latest register below the net (ns), latest register of the clock (ns)"
set written 0
foreach clock {core_clk axi_clk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        error "leaf_arrivals: no port $clock"
    }
    # Latest register per leaf net, the leaf nets per parent net, and the
    # latest register below each net of the tree
    set leaf_latest [dict create]
    set children [dict create]
    set below [dict create]
    set parent_of [dict create]
    set order {}
    set latest -1e30
    foreach record [walk_clock_tree [$bterm getNet]] {
        lassign $record net driver depth gated repeaters registers
        set name [$net getName]
        lappend order $name
        set here -1e30
        if {[llength $registers] > 0} {
            set here [tcl::mathfunc::max {*}[lmap iterm $registers {midway $iterm}]]
            set latest [expr {max($latest, $here)}]
        }
        dict set below $name $here
        if {$driver eq "NULL"} {
            continue
        }
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        if {$input eq "NULL"} {
            set input [$buffer findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        dict set parent_of $name [[$input getNet] getName]
        if {[llength $registers] > 0 && [$buffer findITerm A] ne "NULL"} {
            dict set leaf_latest [$buffer getName] $here
            dict lappend children [[$input getNet] getName] [$buffer getName]
        }
    }
    if {[dict size $leaf_latest] == 0} {
        error "leaf_arrivals: no leaf of $clock drives a register"
    }
    foreach name [lreverse $order] {
        if {[dict exists $parent_of $name]} {
            set parent [dict get $parent_of $name]
            if {[dict exists $below $parent]} {
                dict set below $parent [expr {max([dict get $below $parent], [dict get $below $name])}]
            }
        }
    }
    dict for {parent leaves} $children {
        set branch [tcl::mathfunc::max {*}[lmap leaf $leaves {dict get $leaf_latest $leaf}]]
        foreach leaf $leaves {
            puts $stream [format "leaf %s %s %.4f %.4f" $leaf $clock $branch $latest]
            incr written
        }
    }
    dict for {name here} $below {
        if {$here > -1e29} {
            puts $stream [format "net %s %s %.4f %.4f" $name $clock $here $latest]
        }
    }
    puts [format "leaf_arrivals: %s has %d leaves on %d parent nets and %d nets, latest register %.4f ns" \
              $clock [dict size $leaf_latest] [dict size $children] [dict size $below] $latest]
}
close $stream
file rename -force $::env(ARRIVAL_FILE).part $::env(ARRIVAL_FILE)
puts "leaf_arrivals: $written leaves written"
