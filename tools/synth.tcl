# Block synthesis for the layout flow

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first because the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Cells left out
# Clock gates are instantiated by hand and scan flops are swapped in after
# the floorplan. The other two are barred by the kit's flow settings.
set_dont_use {sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# Registers as written
# Constant and equal registers stay, so that sign-off's register checks can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
# SYNTH_PARAMETERS overrides top-level parameters for trial builds (LANES=24).
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/$top.v
