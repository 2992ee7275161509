# Netlist of a saved stage for the equivalence check
read_db $::env(STAGE_ODB)

# The RTL ties the scan outputs low, so they are left out of the proof.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
# The ECO stage's netlist before the update has new scan flops whose scan
# data pins are still open, which the checker refuses as undriven. The proof
# holds scan_en low, so those pins are not read: they go to scan_en there.
if {[info exists ::env(STAGE_OPEN_SCAN_DATA)] && $::env(STAGE_OPEN_SCAN_DATA)} {
    set enable [[$block findBTerm scan_en] getNet]
    set tied 0
    foreach inst [$block getInsts] {
        set data [$inst findITerm SCD]
        if {$data ne "NULL" && [$data getNet] eq "NULL"} {
            $data connect $enable
            incr tied
        }
    }
    puts "write_netlist: $tied open scan data pins tied to scan_en"
}
# Spare flops still on their ties hold nothing that function reads: their
# outputs go only to the next flop's scan data, which scan_en holds off. The
# metal-only proof takes them out of both netlists, with that scan data on
# scan_en, because under the spare clock gates taken as enables they pair
# with nothing. The chains themselves are traced and flushed on their own.
proc scan_data_only {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
            return 0
        }
        foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![scan_data_only [$output getNet]]} {
                return 0
            }
        }
    }
    return 1
}

if {[info exists ::env(STAGE_DROP_UNUSED_SPARES)] && $::env(STAGE_DROP_UNUSED_SPARES)} {
    set enable [[$block findBTerm scan_en] getNet]
    set dropped 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g[0-9]+_ff_[0-9]+$} [$inst getName]]} {
            continue
        }
        set data [[$inst findITerm D] getNet]
        set tied 0
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            continue
        }
        set output [[$inst findITerm Q] getNet]
        if {![scan_data_only $output]} {
            error "write_netlist: unused spare [$inst getName] drives more than scan data"
        }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $enable
            }
        }
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        incr dropped
    }
    puts "write_netlist: $dropped unused spare flops taken out"
}
write_verilog $::env(STAGE_NETLIST)
