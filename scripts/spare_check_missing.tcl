# The spare check on a database with one spare gate taken out, which must fail

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_*_nand2_* [$inst getName]]} {
        puts "spare_check_missing: removing [$inst getName]"
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        break
    }
}
source $::env(CHECK_SCRIPT)
