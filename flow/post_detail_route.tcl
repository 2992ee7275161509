# Branches and taps balanced on the routed wires, outliers trimmed, then
# hold repaired again
#
# Estimates before routing put the clock pins of the gates, which hang on
# the long upper wires of each tap's tree, 0.03 to 0.16 ns earlier than the
# routed wires do, while the plain registers land within 0.02 ns. So the
# branches and taps are balanced once more on extracted parasitics: delay
# cells are added, resized or taken out and tree buffers made smaller, with
# every other cell locked, and their nets are routed again. A second such
# round made the skew worse in trials, because each reroute moves the
# neighbours of the changed cells by tens of picoseconds. The branches left
# outside the rest can then be trimmed by sizes alone, which a reroute
# barely moves (ROUTED_TRIM_ROUNDS).

source [file join [file dirname [info script]] kit_resistance.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] tap_balance.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc routed_spread {step} {
    foreach clock {core_clk axi_clk} {
        set arrivals {}
        foreach record [walk_clock_tree [[[ord::get_db_block] findBTerm $clock] getNet]] {
            foreach iterm [lindex $record 5] {
                lappend arrivals [late_arrival $iterm]
            }
        }
        puts [format "post_detail_route: %s registers %.3f to %.3f ns %s" $clock \
                  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $step]
    }
}

# Parasitics as sign-off reads them at the slow corner: the same
# extraction, with capacitance 12% over it
proc extract_slow {} {
    set spef $::env(RESULTS_DIR)/5_2_balance.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exec sed -i {0,/^\*C_UNIT 1 PF$/s//*C_UNIT 1.12 PF/} $spef
    if {[catch {exec grep -m1 -c {^\*C_UNIT 1.12 PF$} $spef}]} {
        error "post_detail_route: no capacitance unit line in $spef"
    }
    read_spef $spef
}

extract_slow
routed_spread "as routed"

# The changed cells are legalized with every other cell locked, and their
# nets routed again
proc reroute_changed {} {
    set block [ord::get_db_block]
    set changed {}
    foreach name [lsort -unique $::balance_changed] {
        if {[$block findInst $name] ne "NULL"} {
            lappend changed $name
        }
    }
    array unset movable
    foreach name $changed {
        set movable($name) 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![info exists movable([$inst getName])]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    global_route -start_incremental
    set nets {}
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    puts "post_detail_route: [llength $changed] cells changed and [llength $nets] nets routed again"
}

set ::balance_changed {}
balance_taps "" 1
reroute_changed

extract_slow
routed_spread "balanced"

# Outliers trimmed by sizes, each round routed and extracted again. The
# axi_clk registers are trimmed too: with the leaves sized to their load,
# run 31's base kept 156 ps of axi_clk skew at slow.
for {set round 1} {$round <= $::env(ROUTED_TRIM_ROUNDS)} {incr round} {
    set resized [trim_outliers core_clk 40]
    set core_changed $::balance_changed
    incr resized [trim_outliers axi_clk 40]
    set ::balance_changed [concat $core_changed $::balance_changed]
    if {$resized == 0} {
        break
    }
    reroute_changed
    extract_slow
    routed_spread "trimmed, round $round"
}

# Hold, with the flow's margin, and the SRAM inputs with the clock tree
# step's
source $::env(ROUTED_REPAIR_TCL)
source [file join [file dirname [info script]] sram_hold.tcl]

# Spares as inserted
source [file join [file dirname [info script]] spare_check.tcl]
