# ECO netlist with the base's scan flops and chains
# The synthesized netlist has plain flops and ties the scan outputs low, so
# the netlist update would undo the scan swap and the stitching. Each flop
# that the base has takes the base's cell and place in its chain here, and
# a new flop becomes a scan flop with its scan data left open.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Base flops by name, and by register name without the synthesis suffix,
# which follows the kind of flop (u_x.count$_SDFFE_PP0P_)
proc register_stem {name} {
    regsub {\$_[A-Z0-9_]+_$} $name {} stem
    return $stem
}

proc cell_family {master} {
    regsub {_\d+$} [string map {sg13g2_sdf sg13g2_df} $master] {} family
    return $family
}

set stream [open $::env(ECO_SCAN_ORDER)]
set chains [dict create]
set base_master [dict create]
set base_name [dict create]
while {[gets $stream line] >= 0} {
    lassign $line chain members
    dict set chains $chain [lmap member $members {lindex $member 0}]
    foreach member $members {
        lassign $member name master
        dict set base_master $name $master
        dict set base_name [register_stem $name] $name
    }
}
close $stream

# Swap
set kept 0
set renamed 0
set new_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_df\w+$} $master_name]} {
        continue
    }
    set name [$inst getName]
    set target $name
    if {![dict exists $base_master $name] && [dict exists $base_name [register_stem $name]]} {
        set target [dict get $base_name [register_stem $name]]
        incr renamed
    }
    if {[dict exists $base_master $target]
        && [cell_family [dict get $base_master $target]] eq [cell_family $master_name]} {
        set twin [$db findMaster [dict get $base_master $target]]
        incr kept
    } else {
        set twin [$db findMaster [string map {_df _sdf} $master_name]]
        lappend new_flops $target
    }
    if {$twin eq "NULL"} {
        error "scan_netlist: no scan twin for $name ($master_name)"
    }
    set scan_flop [odb::dbInst_create $block $twin "$name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $target
    [$scan_flop findITerm SCE] connect $scan_enable
}

# Unread net and the tie cells that drove it
proc remove_tie {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

# Spares of the base, on the same nets, ahead of the chains
set stream [open $::env(ECO_SPARES)]
set spares 0
while {[gets $stream line] >= 0} {
    lassign $line name master_name pins
    if {[$block findInst $name] ne "NULL"} {
        error "scan_netlist: the ECO netlist already has a cell $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach {pin net_name} $pins {
        if {$net_name eq "scan_en"} {
            set net $scan_enable
        } elseif {$net_name in {core_clk axi_clk}} {
            set net [[$block findBTerm $net_name] getNet]
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
        }
        [$inst findITerm $pin] connect $net
    }
    incr spares
}
close $stream
puts "scan_netlist: $spares spare cells from the base"

# Chains in base order, closing over flops that the ECO removed
set removed 0
dict for {chain members} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach name $members {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr removed
            continue
        }
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[string map {\[ _ \] _ \\ {}} $name]_q"]
            $q connect $net
        }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        if {[llength [$old_net getBTerms]] == 0} {
            remove_tie $old_net
        }
    }
    $scan_out connect $net
}

# The netlist without the copies, for the equivalence proof against the RTL
write_db $::env(ECO_TARGET_PLAIN_ODB)

# Clock gate copies
# The flow splits a clock gate by region into copies on the gate's own
# inputs. Without them here, the update would move every clock pin below a
# copy back to the gate.
set stream [open $::env(ECO_GATE_COPIES)]
set moved 0
while {[gets $stream line] >= 0} {
    lassign $line copy_name gate_name sinks
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "scan_netlist: the ECO netlist has no clock gate $gate_name"
    }
    set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
    foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set net [odb::dbNet_create $block "${copy_name}_clock"]
    [$copy findITerm GCLK] connect $net
    foreach sink $sinks {
        lassign $sink inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set pin [$inst findITerm $pin_name]
        $pin disconnect
        $pin connect $net
        incr moved
    }
}
close $stream
puts "scan_netlist: $moved clock pins moved to the base's clock gate copies"

set stream [open $::env(ECO_NEW_FLOPS) w]
foreach name $new_flops {
    puts $stream $name
}
close $stream
puts "scan_netlist: $kept flops keep their base cell ($renamed renamed to it), [llength $new_flops] are new,\
      $removed base flops are gone"
write_verilog $::env(ECO_TARGET_NETLIST)
