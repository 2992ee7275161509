# Functional ECO on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. .. flow kit_resistance.tcl]
source [file join [file dirname [info script]] .. .. flow clock_tree.tcl]
source [file join [file dirname [info script]] hold_wires.tcl]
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

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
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

# Registers in and out, ahead of the update
# Left to itself, the update hangs a new register on some clock net of the
# same signal, often a trunk or tap net, and takes that net's wires off,
# which moved the clocks of thousands of registers. So every new register
# is made here first, on the clock net of a register that shares its clock
# in the new netlist, and every register that goes leaves its clock net
# here. The update then finds the clock nets as they should be.
set target_flops [dict create]
set stream [open $::env(ECO_TARGET_NETLIST)]
set current ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(sg13g2_sdf\w+)\s+\\?(\S+)} $line -> master name]} {
        set current [list $master $name]
    }
    if {$current ne "" && [regexp {\.CLK\s*\(\s*\\?([^\s)]+)} $line -> clock]} {
        lassign $current master name
        dict set target_flops $name [list $master $clock]
        set current ""
    }
}
close $stream
if {[dict size $target_flops] == 0} {
    error "eco: no scan registers read from $::env(ECO_TARGET_NETLIST)"
}
set by_clock [dict create]
dict for {name entry} $target_flops {
    if {[$block findInst $name] ne "NULL"} {
        dict lappend by_clock [lindex $entry 1] $name
    }
}

proc with_net_free {net script} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    uplevel 1 $script
    $net setDoNotTouch $held
}

set gone 0
foreach inst [$block getInsts] {
    # The database escapes brackets in names, and the netlist does not
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
        && ![dict exists $target_flops [string map {\\ {}} [$inst getName]]]} {
        set pin [$inst findITerm CLK]
        if {[$pin getNet] ne "NULL"} {
            with_net_free [$pin getNet] {$pin disconnect}
        }
        incr gone
    }
}
set made 0
dict for {name entry} $target_flops {
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    lassign $entry master_name clock
    if {![dict exists $by_clock $clock]} {
        error "eco: no register of the base shares the clock $clock of $name"
    }
    # The peer whose name shares the longest start, so the same unit
    set peer_name ""
    set shared -1
    foreach candidate [dict get $by_clock $clock] {
        set length 0
        while {$length < [string length $name] && [string index $name $length] eq [string index $candidate $length]} {
            incr length
        }
        if {$length > $shared} {
            set peer_name $candidate
            set shared $length
        }
    }
    set peer [$block findInst $peer_name]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] [string map {[ \\[ ] \\]} $name]]
    set box [$peer getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set net [[$peer findITerm CLK] getNet]
    with_net_free $net {[$inst findITerm CLK] connect $net}
    incr made
}
puts "eco: $made registers made on their clock nets, $gone taken off theirs, ahead of the update"

# The update keeps the tree builder's and the repairs' cells, which are
# marked as timing cells, and takes any other buffer that the new netlist
# lacks for spare: it took out the axi_clk trunk and the delay cells ahead
# of the taps. The flow's own clock cells (trunks, taps, delay cells, ECO
# leaves, SRAM clock drivers) are marked the same way first.
set marked 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [$inst getSourceType] eq "NONE"
            && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            $inst setSourceType TIMING
            incr marked
        }
    }
}
puts "eco: $marked clock cells of the flow marked as timing cells"
source $::env(ECO_NETLIST_TCL)
puts "eco: netlist updated after [elapsed]"
source [file join [file dirname $::env(DESIGN_CONFIG)] spare_check.tcl]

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

# First cell above a clock net that is no buffer or delay cell (a clock gate
# or the port). The flow's copies of a gate by region share its enable, so
# they count as the gate.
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
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            set name [$inst getName]
            if {[regexp {^(.*)_(north|south)_[0-9]+$} $name -> gate]
                && [[ord::get_db_block] findInst $gate] ne "NULL"} {
                return $gate
            }
            return $name
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# First places
# The update puts a new cell beside one of its neighbours only, which once
# left a multiplexer 1,400 um from the register it feeds. Each new cell is
# moved to the mean of the centres of its nets, over twenty rounds, before
# anything else looks at places. Clock, scan and supply pins do not pull,
# and nor do nets of more than 64 pins.
set core [$block getCoreArea]
set pulls [dict create]
foreach inst $movable {
    if {[dict exists $base_cells [$inst getName]]} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
            || [[$iterm getMTerm] getName] in {CLK SCD SCE}
            || [llength [$net getITerms]] + [llength [$net getBTerms]] > 64} {
            continue
        }
        lappend nets $net
    }
    dict set pulls $inst $nets
}

proc pull_to_nets {pulls core} {
    for {set round 0} {$round < 20} {incr round} {
        dict for {inst nets} $pulls {
            if {[llength $nets] == 0} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach net $nets {
                set net_x 0.0
                set net_y 0.0
                set count 0
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] ne $inst} {
                        lassign [centre [$iterm getInst]] x y
                        set net_x [expr {$net_x + $x}]
                        set net_y [expr {$net_y + $y}]
                        incr count
                    }
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
                    set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
                if {$count > 0} {
                    set sum_x [expr {$sum_x + $net_x / $count}]
                    set sum_y [expr {$sum_y + $net_y / $count}]
                }
            }
            set box [$inst getBBox]
            set x [expr {round($sum_x / [llength $nets]) - ([$box xMax] - [$box xMin]) / 2}]
            set y [expr {round($sum_y / [llength $nets]) - ([$box yMax] - [$box yMin]) / 2}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - ([$box xMax] - [$box xMin]))}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - ([$box yMax] - [$box yMin]))}]
            $inst setLocation $x $y
        }
    }
}

pull_to_nets $pulls $core

# Clock leaves
# A new register joins a leaf of its own clock source that drives fewer than
# eight sinks, the kit's fanout limit: an ECO leaf within 100 um of the
# register's place among its data nets, else the nearest leaf with room. It
# is then placed beside that leaf, because its data nets can take a buffer
# and its clock pin cannot. A leaf 150 um from its register once gave a 155 ps
# clock edge at the typical corner. Where no leaf of the source has room,
# the nearest leaf buffer whose input net has room is copied beside
# itself, on that same input net, so that the copy sits at the same depth of
# the tree with the same wire from its parent, and the register goes beside
# the copy. A copy placed at its registers instead, 300 um from its parent,
# made them 86 ps late. The tree never gets a level more.
#
# Among the ECO leaves within reach, one off the latest branches goes first;
# beyond them, the nearest tree leaf or copy off those branches, however far.
# Registers pile up on a tree leaf from afar: on trials of ECO (a) on run
# 25's base, six registers on one late tree leaf made it 20 ps later and the
# skew 166 ps; with a leaf off the late branches taken up to 100 um further
# than a late one, 154 ps; taken at any distance, 148 ps against the base's
# 146, which the ECO skew check still fails. A leaf is late when
# a register on its parent net comes within leaf_guard (a share of the
# arrival: 14 ps at the slow corner, 7 ps at the fast one) of its clock's
# latest register at either corner, on the flow's copy of sign-off's
# extraction (leaf_arrivals.tcl):
# a new register there loads that parent and widens the register skew. A
# net is late when a register below it comes as close; its lower wires are
# kept clear of new cells and its wires are held in the routes, further on.
# On run 24's base the choice of leaves alone left ECO (b)'s skew at 147 ps;
# with the late wires kept and held it equalled the base's 145 ps.
set leaf_limit 8
set leaf_reach [expr {100 * $dbu}]
set leaf_guard 0.005
set late_leaves [dict create]
set late_nets [dict create]
foreach file $::env(ECO_LEAF_ARRIVALS) {
    set stream [open $file]
    set arrival_lines 0
    foreach line [split [read $stream] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 5 || [lindex $line 0] ni {leaf net}
            || ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 4]]} {
            error "eco: unreadable line in $file: $line"
        }
        lassign $line kind name clock branch latest
        if {$branch > $latest * (1.0 - $leaf_guard)} {
            dict set [expr {$kind eq "leaf" ? "late_leaves" : "late_nets"}] $name 1
        }

        incr arrival_lines
    }
    close $stream
    if {$arrival_lines == 0} {
        error "eco: no leaf arrivals in $file"
    }
}
puts "eco: [dict size $late_leaves] leaves and [dict size $late_nets] nets are on branches within [expr {100 * $leaf_guard}]% of their clock's latest register"
set late_joins 0
set join_reach 1e15
# Leaves are the nets that clock registers; a net that clocks only clock
# gates lies higher in the tree. On run 25's ECO (a), which took the nearest
# branch off the late ones at any distance, u_sequencer.floor[6] joined the
# net above a tap's gates and arrived 0.97 ns early.
set leaves [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
        || [clock_cell_kind [[$inst getMaster] getName]] ne "register"} {
        continue
    }
    set net [$clock_pin getNet]
    if {[dict exists $leaves [$net getName]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    # A net that the flow holds (the tap balance's own nets) takes no new pins
    if {[$net isDoNotTouch]} {
        continue
    }
    if {[regexp {^sg13g2_buf_\d+$} [[$buffer getMaster] getName]]} {
        dict set leaves [$net getName] [list $buffer [clock_source $net] [string match *eco_leaf_* [$buffer getName]] $buffer]
    }
}

proc sinks {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

set report [open $::env(ECO_REPORT) w]
set copies 0

# Joins a new register to an ECO leaf of its clock source with room within
# leaf_reach, else to the nearest such leaf within join_reach, or else to a new copy
# of the nearest leaf buffer whose input net has room, placed beside that
# buffer. Returns the leaf buffer, its kind and its distance from the
# register.
set join_copy 1
set join_skip ""

proc join_leaf {flop} {
    upvar #0 block block leaves leaves leaf_limit leaf_limit leaf_reach leaf_reach join_reach join_reach \
        copies copies touched touched movable movable late_leaves late_leaves late_joins late_joins join_copy join_copy join_skip join_skip
    set clock_pin [$flop findITerm CLK]
    set current [$clock_pin getNet]
    set source [clock_source $current]
    foreach kind {eco tree copy} {
        foreach lateness {0 1} {
            set nearest($kind,$lateness) ""
            set nearest_distance($kind,$lateness) 1e15
        }
    }
    dict for {name leaf} $leaves {
        lassign $leaf buffer leaf_source eco origin
        if {$leaf_source ne $source || $name eq $join_skip} {
            continue
        }
        set net [$block findNet $name]
        set others [expr {[sinks $net] - ($net eq $current ? 1 : 0)}]
        set here [distance [centre $buffer] [centre $flop]]
        set kinds {}
        if {$others < $leaf_limit} {
            set kinds [expr {$eco ? {eco tree} : {tree}}]
        }
        set parent [[$buffer findITerm A] getNet]
        if {[sinks $parent] < $leaf_limit && ![$parent isDoNotTouch]} {
            lappend kinds copy
        }
        foreach kind $kinds {
            set lateness [dict exists $late_leaves [$origin getName]]
            if {$here < $nearest_distance($kind,$lateness)} {
                set nearest($kind,$lateness) $name
                set nearest_distance($kind,$lateness) $here
            }
        }
    }
    # Among the ECO leaves in reach, one off the latest branches when there
    # is one; the other tiers take the nearest leaf off them wherever it is.
    foreach kind {eco tree copy} {
        if {$kind eq "eco"} {
            set lateness [expr {$nearest(eco,0) ne "" && $nearest_distance(eco,0) <= $leaf_reach ? 0 : 1}]
        } else {
            set lateness [expr {$nearest(${kind},0) ne "" ? 0 : 1}]
        }
        set nearest($kind) $nearest($kind,$lateness)
        set nearest_distance($kind) $nearest_distance($kind,$lateness)
        set on_late($kind) $lateness
    }
    if {$nearest_distance(eco) <= $leaf_reach} {
        set kind eco
    } elseif {$nearest(tree) ne "" && $nearest_distance(tree) <= $join_reach} {
        set kind tree
    } elseif {!$join_copy} {
        return {}
    } elseif {$nearest(copy) ne ""} {
        set kind copy
    } else {
        error "eco: no clock leaf of $source has room for [$flop getName], nor one to copy"
    }
    set leaf_net [$block findNet $nearest($kind)]
    lassign [dict get $leaves $nearest($kind)] buffer leaf_source eco origin
    set here $nearest_distance($kind)
    set late_note [expr {$on_late($kind) ? ", on a late branch" : ""}]
    incr late_joins $on_late($kind)
    if {$kind eq "copy"} {
        while {[$block findInst "[$origin getName]_copy_$copies"] ne "NULL"} {
            incr copies
        }
        set copy [odb::dbInst_create $block [$origin getMaster] "[$origin getName]_copy_$copies"]
        set copy_net [odb::dbNet_create $block "[$origin getName]_copy_${copies}_clock"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        [$copy findITerm X] connect $copy_net
        $copy setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
        $copy setPlacementStatus PLACED
        dict set touched [[[$buffer findITerm A] getNet] getName] 1
        dict set leaves [$copy_net getName] [list $copy $source $eco $origin]
        lappend movable $copy
        incr copies
        set leaf_net $copy_net
        set buffer $copy
    }
    if {$current ne $leaf_net} {
        dict set touched [$current getName] 1
        $clock_pin disconnect
        $clock_pin connect $leaf_net
    }
    dict set touched [$leaf_net getName] 1
    return [list $buffer "[expr {$kind eq "copy" ? "new copy of a leaf" : $eco ? "ECO leaf" : "tree leaf"}]$late_note" $here]
}

# A register goes towards its leaf until it is within leaf_near of it, so
# that the legalizer finds it a place near both.
set leaf_near [expr {30 * $dbu}]
foreach flop $new_flops {
    lassign [join_leaf $flop] buffer kind from_data
    lassign [centre $buffer] leaf_x leaf_y
    lassign [centre $flop] flop_x flop_y
    set span [expr {hypot($flop_x - $leaf_x, $flop_y - $leaf_y)}]
    set share [expr {$span > $leaf_near ? $leaf_near / $span : 1.0}]
    set box [$flop getBBox]
    $flop setLocation [expr {round($leaf_x + ($flop_x - $leaf_x) * $share) - ([$box xMax] - [$box xMin]) / 2}] \
        [expr {round($leaf_y + ($flop_y - $leaf_y) * $share) - ([$box yMax] - [$box yMin]) / 2}]
    puts $report [format "clock %s on %s (%s), %d sinks, %.1f um from its data nets" [$flop getName] [$buffer getName] \
                      $kind [sinks [[$flop findITerm CLK] getNet]] [expr {$from_data / double($dbu)}]]
}

puts $report "late branches: $late_joins registers joined a leaf on a branch within [expr {100 * $leaf_guard}]% of the latest, for want of another"

# The rest of the new logic follows the registers to their leaves
dict for {inst nets} $pulls {
    if {$inst in $new_flops} {
        dict unset pulls $inst
    }
}
pull_to_nets $pulls $core

# Scan enable
# The update hangs the scan enable of a new flop on any net of the scan_en
# tree, full or not. Where that net then drives more than eight pins, the
# pin goes to the nearest net of the tree with room.
set enable_nets [dict create]
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && $inst ni $new_flops && [$enable getNet] ne "NULL"} {
        dict set enable_nets [[$enable getNet] getName] 1
    }
}
foreach flop $new_flops {
    set enable [$flop findITerm SCE]
    set current [$enable getNet]
    if {[sinks $current] <= $leaf_limit} {
        continue
    }
    set best ""
    set best_distance 1e15
    foreach name [dict keys $enable_nets] {
        set net [$block findNet $name]
        set driver [driver_of $net]
        if {$driver eq "NULL" || [sinks $net] >= $leaf_limit} {
            continue
        }
        set here [distance [centre [$driver getInst]] [centre $flop]]
        if {$here < $best_distance} {
            set best $net
            set best_distance $here
        }
    }
    if {$best ne ""} {
        dict set touched [$current getName] 1
        dict set touched [$best getName] 1
        $enable disconnect
        $enable connect $best
        puts $report [format "enable %s on %s, %.1f um from its driver" [$flop getName] [$best getName] \
                          [expr {$best_distance / double($dbu)}]]
    }
}

# Tie cells
# The update gives every new flop a tie cell of its own for its reset pin.
# Each new tie hands its pins to the nearest tie of the same kind, old or
# new, that then stays within the fanout limit. The spares' ties are left
# to the spares.
set tie_reach [expr {100 * $dbu}]
set ties {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend ties $inst
    }
}
set merged 0
foreach tie $ties {
    if {[dict exists $base_cells [$tie getName]]} {
        continue
    }
    set output [output_of $tie]
    set net [$output getNet]
    set best ""
    set best_distance $tie_reach
    foreach other $ties {
        if {$other eq $tie || [[$other getMaster] getName] ne [[$tie getMaster] getName]} {
            continue
        }
        set other_net [[output_of $other] getNet]
        if {$other_net eq "NULL" || [$other_net isDoNotTouch] || [sinks $other_net] + [sinks $net] > $leaf_limit} {
            continue
        }
        set here [distance [centre $other] [centre $tie]]
        if {$here < $best_distance} {
            set best $other_net
            set best_distance $here
        }
    }
    if {$best eq ""} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            $iterm disconnect
            $iterm connect $best
        }
    }
    dict set touched [$best getName] 1
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
    set ties [lsearch -all -inline -not -exact $ties $tie]
    set movable [lsearch -all -inline -not -exact $movable $tie]
    incr merged
}
puts $report "ties: $merged new tie cells merged into others"

# Scan chains
# A new flop goes into the chain just ahead of a chained flop of its own
# clock, taking over that flop's scan input: the nearest on its own leaf,
# else the nearest of all, so that the new shift hop sees little skew. The
# second stage of a reset synchronizer is never taken, so that the first
# stage still drives it directly, and no chain can end on a new flop.
set chained {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $inst ni $new_flops
        && ![regexp {u_(core|axi)_reset\.stage2} [$inst getName]]} {
        lappend chained $inst
    }
}
foreach flop $new_flops {
    set clock [clock_port [$flop findITerm CLK]]
    set leaf_net [[$flop findITerm CLK] getNet]
    set here [centre $flop]
    set best ""
    set best_distance 1e15
    foreach candidates [list [lmap iterm [$leaf_net getITerms] {$iterm getInst}] $chained] {
        foreach inst $candidates {
            if {$inst ni $chained} {
                continue
            }
            set there [distance [centre $inst] $here]
            if {$there < $best_distance && [clock_port [$inst findITerm CLK]] eq $clock} {
                set best $inst
                set best_distance $there
            }
        }
        if {$best ne ""} {
            break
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

# Long nets of new cells
# A new cell goes to the middle of its nets, which for a cell between two
# units can leave a weak gate driving a millimetre of wire: ECO (b) once had
# a 2.6 ns edge into a sequencer register, which the router's repair did not
# see. A buffer beside the driver takes every net of a new cell that reaches
# more than 300 um and whose edge at its farthest pin, on placement
# estimates at the slow corner, is slower than 0.6 ns. Buffered by reach
# alone, ECO (b) took 38 to 45 such buffers on release 1.4's trial bases,
# most of them on nets of 300 to 550 um into the covariance SRAM's write
# data, and went past 300 cells.
set long_reach [expr {300 * $dbu}]
set long_slew 0.6
set buffer_master [$db findMaster sg13g2_buf_8]
set long_nets 0
set long_kept 0
estimate_parasitics -placement
foreach inst $movable {
    if {[dict exists $base_cells [$inst getName]]} {
        continue
    }
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$output getNet]
    set here [centre $inst]
    set farthest 0
    set far_pin ""
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            set reach [distance [centre [$iterm getInst]] $here]
            if {$reach > $farthest} {
                set farthest $reach
                set far_pin $iterm
            }
        }
    }
    if {$farthest <= $long_reach} {
        continue
    }
    set edge [get_property [sta::find_pin "[[$far_pin getInst] getName]/[[$far_pin getMTerm] getName]"] slew_max]
    if {![string is double -strict $edge]} {
        error "eco: no slew at the far pin of [$net getName]"
    }
    if {$edge <= $long_slew} {
        incr long_kept
        continue
    }
    set name "eco_drive_$long_nets"
    while {[$block findInst $name] ne "NULL"} {
        incr long_nets
        set name "eco_drive_$long_nets"
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set driven [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            $iterm disconnect
            $iterm connect $driven
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    $buffer setLocation [lindex $here 0] [lindex $here 1]
    $buffer setPlacementStatus PLACED
    lappend movable $buffer
    dict set touched [$net getName] 1
    dict set touched [$driven getName] 1
    incr long_nets
}
puts $report "long nets: $long_nets buffers beside their new drivers, $long_kept nets over 300 um driven well enough unbuffered"

# Placement
# Only the new and resized cells move. Every other cell is locked while the
# detailed placer legalizes them, and gets its own status back after.
# The late nets' wires on Metal1 and Metal2, widened by half a micron on
# each side, are placement blockages while new cells are legalized, so
# that no new pin lies under them and the router has no reason to move
# them.
set late_blockages {}
proc block_late_wires {} {
    upvar #0 block block late_nets late_nets late_blockages late_blockages dbu dbu
    set margin [expr {round(0.5 * $dbu)}]
    set shape [odb::dbShape]
    dict for {name _} $late_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set layer [[[$shape getTechVia] getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {Metal1 Metal2}} {
                continue
            }
            lappend late_blockages [odb::dbBlockage_create $block [expr {[$shape xMin] - $margin}] \
                [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
        }
    }
    puts "eco: [llength $late_blockages] placement blockages over the late clock nets' lower wires"
}
proc clear_late_blockages {} {
    upvar #0 late_blockages late_blockages
    foreach blockage $late_blockages {
        odb::dbBlockage_destroy $blockage
    }
    set late_blockages {}
}

set status [dict create]
foreach inst [$block getInsts] {
    if {$inst ni $movable && [$inst getPlacementStatus] ne "LOCKED"} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
block_late_wires
detailed_placement
clear_late_blockages
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
check_placement
puts "eco: [llength $movable] cells placed after [elapsed]"

# Register to leaf distances
# Each new register's clock pin is measured to the leaf that drives it, from
# centre to centre along x and y, once the registers are legal. Where the
# rows near a leaf are full, the legalizer can put a register further off:
# such a register gets a copy of a leaf, both go beside that leaf, and they
# alone are legalized.
set leaf_limit_um [expr {[info exists ::env(ECO_LEAF_DISTANCE_UM)] ? $::env(ECO_LEAF_DISTANCE_UM) : 100}]

# A register that lost its place to the other new cells first goes back
# beside its own leaf and is legalized alone; only one still far from it
# gets a copy. On a trial base of run 30, with the spare gates off the tap
# trees, ECO (a)'s stage gave two floor registers of the register block
# copies of their leaves, which the frozen clock tree check counts as
# added, while the copy step's own legalization of the two alone found
# them places beside those leaves.
set far_flops {}
foreach flop $new_flops {
    set driver [[driver_of [[$flop findITerm CLK] getNet]] getInst]
    if {[distance [centre $driver] [centre $flop]] > $leaf_limit_um * $dbu} {
        set box [$driver getBBox]
        $flop setLocation [$box xMin] [$box yMin]
        lappend far_flops $flop
    }
}
if {[llength $far_flops] > 0} {
    set held [dict create]
    foreach inst [$block getInsts] {
        if {$inst ni $far_flops && [$inst getPlacementStatus] ne "LOCKED"} {
            dict set held [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    block_late_wires
    detailed_placement
    clear_late_blockages
    dict for {name placement} $held {
        [$block findInst $name] setPlacementStatus $placement
    }
    check_placement
    foreach flop $far_flops {
        set driver [[driver_of [[$flop findITerm CLK] getNet]] getInst]
        puts $report [format "clock %s legalized again beside %s, %.1f um from it" [$flop getName] [$driver getName] \
                          [expr {[distance [centre $driver] [centre $flop]] / double($dbu)}]]
    }
    puts "eco: [llength $far_flops] registers that the legalizer put far from their leaves legalized again beside them"
}

# A register still far from its leaf first joins another leaf of its clock
# with room, within the limit of its legal place. On run 31's first build,
# with 345 late nets and their wires blocked around the accumulators, ECO
# (b)'s u_covariance.accumulator_im[2][36] stayed 116 um from its leaf and
# took a copy, which the frozen clock-tree check counts as added.
#
# Failing that, it joins the nearest leaf of its clock with room wherever
# that is, and is legalized alone beside it. On run 32 the rows around the
# register block's control leaf had room for one of four far floor
# registers, and u_registers.floor[0] stayed 204 um from it with no other
# leaf in reach, so it took a copy; the other two leaves of that clock had
# room. Only a register still far after that gets a copy.
proc legalize_alone {cells} {
    upvar #0 block block
    set held [dict create]
    foreach inst [$block getInsts] {
        if {$inst ni $cells && [$inst getPlacementStatus] ne "LOCKED"} {
            dict set held [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    block_late_wires
    detailed_placement
    clear_late_blockages
    dict for {name placement} $held {
        [$block findInst $name] setPlacementStatus $placement
    }
    check_placement
}

proc far_from_leaf {flop} {
    upvar #0 leaf_limit_um leaf_limit_um dbu dbu
    set driver [[driver_of [[$flop findITerm CLK] getNet]] getInst]
    return [expr {[distance [centre $driver] [centre $flop]] > $leaf_limit_um * $dbu}]
}

set saved_reach [list $leaf_reach $join_reach]
set leaf_reach [expr {$leaf_limit_um * $dbu}]
set far_moves {}
foreach flop $new_flops {
    if {![far_from_leaf $flop]} {
        continue
    }
    set join_copy 0
    set join_reach [expr {$leaf_limit_um * $dbu}]
    set joined [join_leaf $flop]
    if {$joined ne ""} {
        lassign $joined buffer kind
        puts $report [format "clock %s on %s (%s), %.1f um from it where the legalizer put it" [$flop getName] \
                          [$buffer getName] $kind [expr {[distance [centre $buffer] [centre $flop]] / double($dbu)}]]
        continue
    }
    set join_reach 1e15
    set join_skip [[[$flop findITerm CLK] getNet] getName]
    set joined [join_leaf $flop]
    set join_skip ""
    if {$joined ne ""} {
        lassign $joined buffer kind
        set box [$buffer getBBox]
        $flop setLocation [$box xMin] [$box yMin]
        lappend far_moves $flop
        puts $report [format "clock %s on %s (%s), moved beside it from %.1f um" [$flop getName] [$buffer getName] \
                          $kind [expr {[lindex $joined 2] / double($dbu)}]]
    }
}
if {[llength $far_moves] > 0} {
    legalize_alone $far_moves
    puts "eco: [llength $far_moves] registers still far from their leaves joined another leaf of their clock and were legalized beside it"
}

set far_copies {}
set join_copy 1
set join_reach [expr {$leaf_limit_um * $dbu}]
foreach flop $new_flops {
    if {![far_from_leaf $flop]} {
        continue
    }
    set driver [[driver_of [[$flop findITerm CLK] getNet]] getInst]
    set far [expr {[distance [centre $driver] [centre $flop]] / double($dbu)}]
    lassign [join_leaf $flop] buffer kind
    if {![string match "new copy*" $kind]} {
        puts $report [format "clock %s on %s (%s), %.1f um from it where the legalizer put it" [$flop getName] \
                          [$buffer getName] $kind [expr {[distance [centre $buffer] [centre $flop]] / double($dbu)}]]
        continue
    }
    set box [$buffer getBBox]
    $flop setLocation [$box xMin] [$box yMin]
    lappend far_copies $buffer $flop
    puts $report [format "clock %s on %s (new copy of a leaf), placed %.1f um from its first leaf" [$flop getName] \
                      [$buffer getName] $far]
}
if {[llength $far_copies] > 0} {
    legalize_alone $far_copies
    puts "eco: [expr {[llength $far_copies] / 2}] leaf copies made for registers that the legalizer put far from their leaves"
}
lassign $saved_reach leaf_reach join_reach
set farthest 0.0
set farthest_name ""
foreach flop $new_flops {
    set driver [[driver_of [[$flop findITerm CLK] getNet]] getInst]
    set here [expr {[distance [centre $driver] [centre $flop]] / double($dbu)}]
    puts $report [format "leaf distance %s from %s %.1f um" [$flop getName] [$driver getName] $here]
    if {$here > $farthest} {
        set farthest $here
        set farthest_name [$flop getName]
    }
}
set summary [format "largest register to leaf distance %.1f um (%s), %d registers, limit %s um" \
                 $farthest $farthest_name [llength $new_flops] $leaf_limit_um]
puts $report $summary
puts "eco: $summary"
if {[llength $new_flops] == 0 || $farthest > $leaf_limit_um} {
    close $report
    error "eco: a new register lies over $leaf_limit_um um from its clock leaf, or none was made"
}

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

# Late clock nets that keep their pins keep their wires
# The router moves the wires already in the design to make way for new
# ones, whatever their nets' priority or dont_touch. So the late nets'
# wires are held as special wires while the ECO's nets are routed
# (hold_wires.tcl). Holding every clock net shut 11 new pins in on run 24's
# base; should the held late nets shut one in, the route is taken again
# with nothing held, and the report says so.
set held_clocks {}
dict for {name _} $late_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name] && [$net getWire] ne "NULL"} {
        lappend held_clocks $net
    }
}
# The wire's whole encoding: its length and entry count alone missed a jog
# on core_clk_south_3489_1_clock in a trial of ECO (a) on run 25's base.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set entries {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend entries [$wire getOpcode $index] [$wire getData $index]
    }
    return $entries
}
# Where the net's pins lie; a saved wire goes back only to the same pins
proc pin_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
                          [[$inst getMaster] getName]]
    }
    return [lsort $pins]
}
set held_before [dict create]
set held_pins [dict create]
foreach net $held_clocks {
    dict set held_before [$net getName] [wire_signature $net]
    dict set held_pins [$net getName] [pin_signature $net]
}
set held_copies [save_wires $block $held_clocks]
puts "eco: [llength $held_clocks] late clock nets keep their pins and are held in each route"

# A route with the late nets held, or with nothing held where that fails
proc route_holding {} {
    upvar #0 block block held_clocks held_clocks route_args route_args report report
    set taken [hold_wires $held_clocks]
    if {[catch {detailed_route {*}$route_args} message]} {
        release_wires $block $taken
        puts "eco: the route with the late clock nets held failed ($message), so it runs again with nothing held"
        puts $report "held clock nets: released for one route, which failed with them held: $message"
        detailed_route {*}$route_args
    } else {
        release_wires $block $taken
    }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
route_holding
puts "eco: [dict size $touched] nets routed again after [elapsed]"

# Timing
# The repair times the held nets with their wires, so they are not held
# here. With the blockages kept through it, it rebuilt the routes of 3,474
# nets on run 24's base.
# The clock tree's cells and every other cell of the starting database stay
# where they are through the repair, so that only the ECO's own cells
# change. Left free, the repair moved a clock gate of the frozen tree by
# one site on run 27's ECO (a). With the tree alone locked, on run 28's
# ECO (a) it widened 26 cells of ECO (b), mostly input and hold buffers made
# into delay cells, and 19 cells moved to make room. Locked, they get hold
# buffers instead, 23 cells more for the same slack.
set repair_status [dict create]
foreach clock {core_clk axi_clk} {
    foreach record [walk_clock_tree [[$block findBTerm $clock] getNet]] {
        set driver [lindex $record 1]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            dict set repair_status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        dict set repair_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

# The repair's design pass splits every tie net that it reads as too long,
# the base's own too: on a release 1.4 trial base it gave 21 SRAM BIST pins
# new tie cells, far from the ECO, and took ECO (b) past 300 cells. The
# base's tie nets passed sign-off, so they are held through the repair.
set held_ties {}
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set net [[output_of $inst] getNet]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_ties $net
        }
    }
}
source $::env(ECO_REPAIR_TCL)
foreach net $held_ties {
    $net setDoNotTouch 0
}
dict for {name placement} $repair_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $placement
    }
}
puts "eco: [llength $held_ties] tie nets of the base held through the repair"
puts "eco: timing repaired after [elapsed], with [dict size $repair_status] cells locked"

# Late clock wires put back
# The repair's own reroutes make way for its new cells as the first route
# did, and a buffer that it placed under a late net's wire on run 24's base
# jogged clknet_3_0__f__000709_. So each late net that came out of the
# repair routed otherwise gets its saved wire back; the new cells under the
# late wires are legalized clear of them first, their nets are routed again,
# and the route holds the late nets while the others make way.
set changed_late {}
set pins_moved {}
foreach net $held_clocks {
    if {[wire_signature $net] ne [dict get $held_before [$net getName]]} {
        if {[pin_signature $net] eq [dict get $held_pins [$net getName]]} {
            lappend changed_late $net
        } else {
            lappend pins_moved [$net getName]
        }
    }
}
if {[llength $pins_moved] > 0} {
    puts $report "held clock nets: [llength $pins_moved] left as the repair routed them, since a pin of theirs moved or changed: [lrange $pins_moved 0 9]"
}
if {[llength $changed_late] > 0} {
    global_route -start_incremental
    block_late_wires
    set under {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        foreach blockage $late_blockages {
            set area [$blockage getBBox]
            if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
                lappend under $inst
                break
            }
        }
    }
    set status [dict create]
    foreach inst [$block getInsts] {
        if {$inst ni $under && [$inst getPlacementStatus] ne "LOCKED"} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $under {
        $inst setPlacementStatus PLACED
    }
    if {[llength $under] > 0} {
        detailed_placement
    }
    clear_late_blockages
    dict for {name placement} $status {
        [$block findInst $name] setPlacementStatus $placement
    }
    check_placement
    foreach inst $under {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    foreach net $changed_late {
        restore_wire $net [dict get $held_copies [$net getName]]
        dict unset held_copies [$net getName]
    }
    global_route -end_incremental
    route_holding
    puts $report "held clock nets: [llength $changed_late] put back after the repair, [llength $under] new cells moved from under them"
    puts "eco: [llength $changed_late] late clock nets put back after the repair, [llength $under] new cells moved from under them"
}

# Antennas
# Rerouted long nets can break the antenna rules again, so the repair and
# the route go round until the check is clean.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    route_holding
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]} {
    error "eco: antenna violations remain after $round rounds"
}

# Held clock nets whose wire length or path changed all the same
set rerouted {}
foreach net $held_clocks {
    if {[wire_signature $net] ne [dict get $held_before [$net getName]]} {
        lappend rerouted [$net getName]
    }
}
puts $report "held clock nets: [llength $rerouted] of [llength $held_clocks] routed otherwise[expr {[llength $rerouted] ? ": [lrange $rerouted 0 19]" : ""}]"
puts "eco: [llength $rerouted] of [llength $held_clocks] held clock nets routed otherwise"

drop_wires $held_copies

# Fill and results
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source [file join [file dirname $::env(DESIGN_CONFIG)] spare_check.tcl]
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done after [elapsed]"
