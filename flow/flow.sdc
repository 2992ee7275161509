# Layout constraints
# The functional constraints with scan_en left free, so that the shift paths
# between scan flops get hold repair.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# scan_en gets the test ports' functional budget, so its tree and the scan
# enable pins are timed in the flow.
set_input_delay {*}[at_mean_arrival core_clk] -max 3.7 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
