# Clock arrival by branch on the database that an ECO starts from
#
# A register that an ECO hangs on a leaf loads that leaf and its parent, so
# every register below the parent comes a few ps later. On the branch that
# holds the block's latest register, that widens the register skew: in run
# 24, ECO (b)'s register on eco_leaf_accumulators_47 made its sibling
# eco_leaf_accumulators_48 the latest at 2.900 ns against the base's 2.897.
# This writes, for each leaf buffer, the latest register arrival among all
# leaves on its parent net, and the latest register arrival of its clock,
# at the slow corner on the flow's copy of sign-off's extraction, midway
# between early and late as the clock report measures them. The ECO stage
# reads it to keep new registers off the latest branches.

source [file join [file dirname [info script]] .. .. flow clock_tree.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ARRIVAL_ODB)
read_sdc $::env(ARRIVAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. .. flow kit_resistance.tcl]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Parasitics as the flow's tree balance reads them at the slow corner:
# sign-off's extraction, with capacitance 12% over it
if {$::env(CORNERS) ne "slow"} {
    error "leaf_arrivals: run with the slow corner alone, not '$::env(CORNERS)'"
}
set spef $::env(ARRIVAL_FILE).spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
exec sed -i {0,/^\*C_UNIT 1 PF$/s//*C_UNIT 1.12 PF/} $spef
if {[catch {exec grep -m1 -c {^\*C_UNIT 1.12 PF$} $spef}]} {
    error "leaf_arrivals: no capacitance unit line in $spef"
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
puts $stream "# leaf buffer, clock, latest register on its parent net (ns), latest register of the clock (ns)"
set written 0
foreach clock {core_clk axi_clk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        error "leaf_arrivals: no port $clock"
    }
    # Latest register per leaf net, and the leaf nets per parent net
    set leaf_latest [dict create]
    set children [dict create]
    set latest -1e30
    foreach record [walk_clock_tree [$bterm getNet]] {
        lassign $record net driver depth gated repeaters registers
        if {[llength $registers] == 0 || $driver eq "NULL"} {
            continue
        }
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set here [tcl::mathfunc::max {*}[lmap iterm $registers {midway $iterm}]]
        set latest [expr {max($latest, $here)}]
        dict set leaf_latest [$buffer getName] $here
        dict lappend children [[$input getNet] getName] [$buffer getName]
    }
    if {[dict size $leaf_latest] == 0} {
        error "leaf_arrivals: no leaf of $clock drives a register"
    }
    dict for {parent leaves} $children {
        set branch [tcl::mathfunc::max {*}[lmap leaf $leaves {dict get $leaf_latest $leaf}]]
        foreach leaf $leaves {
            puts $stream [format "%s %s %.4f %.4f" $leaf $clock $branch $latest]
            incr written
        }
    }
    puts [format "leaf_arrivals: %s has %d leaves on %d parent nets, latest register %.4f ns" \
              $clock [dict size $leaf_latest] [dict size $children] $latest]
}
close $stream
file rename -force $::env(ARRIVAL_FILE).part $::env(ARRIVAL_FILE)
puts "leaf_arrivals: $written leaves written"
