# Functional ECO on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. .. flow kit_resistance.tcl]
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Cells as the base has them
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [[$inst getMaster] getName]
}

# Netlist
# Fillers go first, so that new cells find room. The update (ECO_NETLIST_TCL)
# keeps every cell that still serves and takes the wires off the nets whose
# pins change.
remove_fillers
global_route -start_incremental
source $::env(ECO_NETLIST_TCL)
puts "eco: netlist updated after [elapsed]"

set movable {}
set new_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $base_cells $name]} {
        lappend movable $inst
        if {[string match sg13g2_sdf* $master]} {
            lappend new_flops $inst
        }
    } elseif {[dict get $base_cells $name] ne $master} {
        lappend movable $inst
    }
}
set touched [dict create]

# Clock of a pin, traced back through clock gates and buffers to a port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set name [$net getName]
        if {[info exists ::clock_of_net($name)]} {
            return $::clock_of_net($name)
        }
        foreach bterm [$net getBTerms] {
            set ::clock_of_net($name) [$bterm getName]
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# First cell above a clock net that is no buffer (a clock gate or the port)
proc clock_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Clock leaves
# Each new flop goes on the nearest ECO leaf of its own clock source that
# drives fewer than eight sinks, the fanout limit of the kit. No buffer is
# added, so the tree keeps its depth.
set leaf_limit 8
set leaves {}
foreach inst [$block getInsts] {
    if {[string match eco_leaf_* [$inst getName]]} {
        lappend leaves [list $inst [clock_source [[$inst findITerm A] getNet]]]
    }
}
set report [open $::env(ECO_REPORT) w]
foreach flop $new_flops {
    set clock_pin [$flop findITerm CLK]
    set source [clock_source [$clock_pin getNet]]
    set best ""
    set best_distance 1e15
    foreach leaf $leaves {
        lassign $leaf buffer leaf_source
        if {$leaf_source ne $source} {
            continue
        }
        set leaf_net [[$buffer findITerm X] getNet]
        set sinks [expr {[llength [$leaf_net getITerms]] - 1}]
        if {[$clock_pin getNet] ne $leaf_net && $sinks >= $leaf_limit} {
            continue
        }
        set here [distance [centre $buffer] [centre $flop]]
        if {$here < $best_distance} {
            set best $buffer
            set best_distance $here
        }
    }
    if {$best eq ""} {
        # No ECO leaf of this clock: the net that the update chose stands if
        # a tree buffer drives it within the limit.
        set net [$clock_pin getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]
            || [llength [$net getITerms]] - 1 > $leaf_limit} {
            error "eco: no clock leaf of $source has room for [$flop getName]"
        }
        puts $report [format "clock %s on %s, no ECO leaf of %s" [$flop getName] [$net getName] $source]
        continue
    }
    set leaf_net [[$best findITerm X] getNet]
    if {[$clock_pin getNet] ne $leaf_net} {
        dict set touched [[$clock_pin getNet] getName] 1
        $clock_pin disconnect
        $clock_pin connect $leaf_net
    }
    dict set touched [$leaf_net getName] 1
    puts $report [format "clock %s on %s, %d sinks, %.1f um away" [$flop getName] [$best getName] \
                      [expr {[llength [$leaf_net getITerms]] - 1}] [expr {$best_distance / double($dbu)}]]
}

# Scan chains
# A new flop goes into the chain just ahead of the nearest chained flop of
# its own clock, taking over that flop's scan input. The second stage of a
# reset synchronizer is never taken, so that the first stage still drives
# it directly, and no chain can end on a new flop.
set chained {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $inst ni $new_flops
        && ![regexp {u_(core|axi)_reset\.stage2} [$inst getName]]} {
        lappend chained $inst
    }
}
foreach flop $new_flops {
    set clock [clock_port [$flop findITerm CLK]]
    set here [centre $flop]
    set best ""
    set best_distance 1e15
    foreach inst $chained {
        set there [distance [centre $inst] $here]
        if {$there < $best_distance && [clock_port [$inst findITerm CLK]] eq $clock} {
            set best $inst
            set best_distance $there
        }
    }
    if {$best eq ""} {
        error "eco: no chained flop of $clock for [$flop getName]"
    }
    set scan_data [$best findITerm SCD]
    set chain_net [$scan_data getNet]
    set scan_input [$flop findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
        dict set touched [[$scan_input getNet] getName] 1
        $scan_input disconnect
    }
    $scan_input connect $chain_net
    set q_net [[$flop findITerm Q] getNet]
    $scan_data disconnect
    $scan_data connect $q_net
    dict set touched [$chain_net getName] 1
    dict set touched [$q_net getName] 1
    puts $report [format "chain %s ahead of %s, %.1f um away" [$flop getName] [$best getName] \
                      [expr {$best_distance / double($dbu)}]]
    lappend chained $flop
}

# Placement
# Only the new and resized cells move. Every other cell is locked while the
# detailed placer legalizes them, and gets its own status back after.
set status [dict create]
foreach inst [$block getInsts] {
    if {$inst ni $movable && [$inst getPlacementStatus] ne "LOCKED"} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
check_placement
puts "eco: [llength $movable] cells placed after [elapsed]"

# Routing
foreach inst $movable {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
puts "eco: [dict size $touched] nets routed again after [elapsed]"

# Timing
source $::env(ECO_REPAIR_TCL)
puts "eco: timing repaired after [elapsed]"

# Antennas
# Rerouted long nets can break the antenna rules again, so the repair and
# the route go round until the check is clean.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]} {
    error "eco: antenna violations remain after $round rounds"
}

# Fill and results
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done after [elapsed]"
