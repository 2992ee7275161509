# Layout constraints
# The functional constraints with scan_en left free, so that the shift paths
# between scan flops get hold repair.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# scan_en gets the test ports' functional budget, so its tree and the scan
# enable pins are timed in the flow.
set_input_delay {*}[at_mean_arrival core_clk] -max 3.7 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]

# Hold margin for the axi_clk window
# The router's timer credits the 0 to 0.25 ns source latency of axi_clk back
# as common-path pessimism on hold checks within axi_clk, and sign-off does
# not. The flow therefore pads those checks by the width of that window.
set_clock_uncertainty -setup 0.22 -from [get_clocks axi_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.30 -from [get_clocks axi_clk] -to [get_clocks axi_clk]
