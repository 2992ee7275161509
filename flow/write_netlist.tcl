# Netlist of a saved stage for the equivalence check
read_db $::env(STAGE_ODB)

# The RTL ties the scan outputs low, so they are left out of the proof.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(STAGE_NETLIST)
