# Balkhash-CE functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 7.440 [get_ports core_clk]
create_clock -name axi_clk -period 14.880 [get_ports axi_clk]

# The divider outside the block delays axi_clk by 0 to 0.25 ns against the coincident core_clk edge
set_clock_latency -source -early 0.0 [get_clocks axi_clk]
set_clock_latency -source -late 0.25 [get_clocks axi_clk]

set_clock_uncertainty -setup 0.22 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode: scan and reset bypass off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set clock_ports [get_ports {core_clk axi_clk}]
set data_inputs [get_ports {s_smp_tdata* s_smp_tvalid s_smp_tlast m_res_tready s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready scan_in* test_mode scan_en core_rst_n axi_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Sample stream, from the front end across the die
set core_outside [at_mean_arrival core_clk]
set sample_inputs [get_ports {s_smp_tdata* s_smp_tvalid s_smp_tlast}]
set_input_delay {*}$core_outside -max 3.7 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 3.7 [get_ports s_smp_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_smp_tready]

# Result stream, to the adjacent detector
set_input_delay {*}$core_outside -max 2.6 [get_ports m_res_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_res_tready]
set result_outputs [get_ports {m_res_tdata* m_res_tuser* m_res_tvalid m_res_tlast}]
set_output_delay {*}$core_outside -max 2.6 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# AXI4-Lite, from the mid-die bridge
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 6.7 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 6.7 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan data, timed like the sample port; chain 15 is the axi_clk chain
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3.7 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.7 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 3.7 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max 3.7 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[15]}]

# Reset pins
# Each pin feeds only the first stage of its two-flop synchronizer, so it is an asynchronous input:
# bound the wire to one core period and drop the hold check, which the synchronizer makes moot.
# The bound names the first stages, because the bypass mux's pin path is cut by case analysis only.
set reset_ports [get_ports {core_rst_n axi_rst_n}]
set first_stages [get_cells {u_core_reset.stage1* u_axi_reset.stage1*}]
set_max_delay 7.440 -ignore_clock_latency -from $reset_ports -to $first_stages
set_false_path -hold -from $reset_ports
