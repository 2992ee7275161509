# Scan flops in place of plain flops, enabled by scan_en

set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# Swap
# Each flop becomes its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1). The
# twin has more pins than swapMaster accepts, so the flop is built anew under
# its own name. Scan data pins stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_df\w+$} $master_name]} {
        continue
    }
    set twin [$db findMaster [string map {_df _sdf} $master_name]]
    if {$twin eq "NULL"} {
        error "scan_insert: no scan twin for $master_name"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "$name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_insert: $swapped flops replaced by scan flops"
