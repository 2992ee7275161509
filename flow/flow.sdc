# Layout constraints
# The functional constraints with scan_en left free, so that the shift paths
# between scan flops get hold repair.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# Scan enable
# Sign-off holds scan_en constant in both modes and never times it. With the
# 3.7 ns port budget, repair built buffer chains across the die for its setup
# paths, so here it arrives with the clock and its tree gets the whole period.
# Its hold check stays.
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]

# Hold margin for the axi_clk window
# The router's timer credits the 0 to 0.25 ns source latency of axi_clk back
# as common-path pessimism on hold checks within axi_clk, and sign-off does
# not. The flow therefore pads those checks by the width of that window.
set_clock_uncertainty -setup 0.22 -from [get_clocks axi_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.30 -from [get_clocks axi_clk] -to [get_clocks axi_clk]

# Output hold for the hand-off model
# A top that times the block from its Liberty model takes each output's
# clock-to-output and the reference register's clock arrival apart, so it
# loses the common clock path credit that the block's own timing gives back
# on output hold: 5% of the shared insertion on each side, 0.136 ns on the
# AXI read data at the fast corner of run 24, where the stack trial read
# -0.000 ns. The flow asks 0.15 ns more of every output's hold than
# sign-off does, so that the top keeps a margin. Setup is left as it is.
set_output_delay {*}$core_outside -min -0.15 [get_ports s_smp_tready]
set_output_delay {*}$core_outside -min -0.15 $result_outputs
set_output_delay {*}$core_outside -min -0.15 $core_scan_outputs
set_output_delay {*}$axi_outside -min -0.15 $axi_outputs
set_output_delay {*}$axi_outside -min -0.15 [get_ports {scan_out[15]}]
