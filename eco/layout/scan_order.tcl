# Scan chains of the routed base, in shift order, for the ECO netlist

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# Flop or port that a scan net comes from, through buffers, inverters and
# delay cells
proc chain_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "scan_order: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return [list flop [$inst getName]]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "scan_order: [$inst getName] on the chain at net [$net getName] is no buffer"
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "scan_order: no flop within $depth cells of net [$net getName]"
}

set stream [open $::env(ECO_SCAN_ORDER) w]
set flops 0
set chains 0
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![regexp {^scan_out\[(\d+)\]$} $bterm -> chain]} {
        continue
    }
    set order {}
    set source [chain_source [[$block findBTerm $bterm] getNet]]
    while {[lindex $source 0] eq "flop"} {
        set inst [$block findInst [lindex $source 1]]
        set order [linsert $order 0 [list [$inst getName] [[$inst getMaster] getName]]]
        set source [chain_source [[$inst findITerm SCD] getNet]]
        if {[llength $order] > 100000} {
            error "scan_order: chain $chain loops"
        }
    }
    if {[lindex $source 1] ne "scan_in\[$chain\]"} {
        error "scan_order: chain $chain starts at [lindex $source 1]"
    }
    puts $stream [list $chain $order]
    incr flops [llength $order]
    incr chains
}
close $stream
puts "scan_order: $flops flops on $chains chains"

# Clock gates that the flow split by region, with the clock pins below each
# copy, so that the ECO netlist can hang the same pins on the same copies
set stream [open $::env(ECO_GATE_COPIES) w]
set copies 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]
        || ![regexp {^(.*)_(north|south)_[0-9]+$} $name -> gate] || [$block findInst $gate] eq "NULL"} {
        continue
    }
    set sinks {}
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend sinks [list [$load getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    puts $stream [list $name $gate $sinks]
    incr copies
}
close $stream
puts "scan_order: $copies clock gate copies"

# Spare cells
# The synthesized netlist has none, so each spare goes into the ECO netlist
# with the nets of its pins. A spare flop's clock is named by its region's
# spare clock gate or its clock port, above the tree, and its scan pins come
# with the chains, save the output of a gate's enable flop.
proc spare_clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "scan_order: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan_order: no clock gate above net [$net getName]"
}

# The net that a spare's input takes in the netlist: past the buffers that
# the repairs put in front of it, back to a spare's own output
proc spare_input_net {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    error "scan_order: no source within 16 buffers of net [$net getName]"
}

set stream [open $::env(ECO_SPARES) w]
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(g[0-9]+_[a-z0-9]+_[0-9]+|cg_(core|axi)_clk_(north|south)[0-9]+(_tielo_0|_tiehi_0|_enable)?)$} $name]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || $pin eq "SCD" || ($pin eq "Q" && ![string match *_enable $name])} {
            continue
        }
        if {$pin eq "SCE"} {
            lappend pins $pin scan_en
        } elseif {$pin eq "CLK" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            lappend pins $pin [spare_clock_source $net]
        } elseif {$pin eq "CLK"} {
            lappend pins $pin [expr {[string match *axi_clk* $name] ? "axi_clk" : "core_clk"}]
        } elseif {[$iterm isInputSignal]} {
            lappend pins $pin [spare_input_net $net]
        } else {
            lappend pins $pin [$net getName]
        }
    }
    puts $stream [list $name [[$inst getMaster] getName] $pins]
    incr spares
}
close $stream
puts "scan_order: $spares spare cells"
