# Clock trees evened out on the routed wires

source [file join [file dirname [info script]] .. flow kit_resistance.tcl]

# The SRAM clock pins lead their registers on purpose, and repair_clock_tree
# would count that lead as skew. They are taken off their taps while it
# runs, and the tap cells and wires are kept as they are.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm A_CLK]
        set net [$pin getNet]
        lappend sram_pins [list $pin $net]
        $pin disconnect
        set_dont_touch [$net getName]
    }
}
foreach inst [$block getInsts] {
    if {[string match sram_clock_drive_* [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}

repair_clock_tree -max_skew $::env(ROUTED_CLOCK_SKEW) -rounds 4 -no_timing \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args

global_route -start_incremental
foreach entry $sram_pins {
    lassign $entry pin net
    unset_dont_touch [$net getName]
    $pin connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route {*}$::all_args

# Hold again, with the flow's margin
# The repair above moves register clocks by tens of picoseconds without
# looking at the data paths (core_clk to axi_clk hold missed by 17 ps at the
# fast corner without this).
repair_routed_timing -skip_design -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args
