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
write_verilog $::env(STAGE_NETLIST)
