// Top level of Balkhash-CE, the midamble noise-plus-interference estimator of one carrier
module balkhash_ce #(
    parameter int LANES = 24
) (
    input  logic core_clk,
    input  logic axi_clk,
    input  logic core_rst_n,
    input  logic axi_rst_n,
    input  logic test_mode,
    input  logic scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,

    input  logic [23:0] s_smp_tdata,
    input  logic s_smp_tvalid,
    input  logic s_smp_tlast,
    output logic s_smp_tready,

    output logic [63:0] m_res_tdata,
    output logic [1:0] m_res_tuser,
    output logic m_res_tvalid,
    output logic m_res_tlast,
    input  logic m_res_tready,

    input  logic [11:0] s_axi_awaddr,
    input  logic [2:0] s_axi_awprot,
    input  logic s_axi_awvalid,
    output logic s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0] s_axi_wstrb,
    input  logic s_axi_wvalid,
    output logic s_axi_wready,
    output logic [1:0] s_axi_bresp,
    output logic s_axi_bvalid,
    input  logic s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic [2:0] s_axi_arprot,
    input  logic s_axi_arvalid,
    output logic s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0] s_axi_rresp,
    output logic s_axi_rvalid,
    input  logic s_axi_rready
);

    localparam int BUFFER_DEPTH = 4;

    logic core_rst;
    logic core_port_rst;
    logic axi_rst;

    // Register domain
    logic enable_config;
    logic [1:0] ksel_config;
    logic [7:0] alpha_config;
    logic [255:0] code;
    logic frame_err_clear;
    logic phase_toggle;

    // Sequencer
    logic enable;
    logic [1:0] ksel;
    logic [7:0] alpha;
    logic code_load;
    logic busy;
    logic frame_err;
    logic [15:0] slot_count;
    logic frame_error;
    logic slot_ready;
    logic slot_ready_half;
    logic slot_start;
    logic half_release;
    logic slot_half;
    logic p_command;
    logic [2:0] p_antenna;
    logic p_pass;
    logic v_start;
    logic v_done;
    logic send_start;
    logic header_request;
    logic [15:0] header_slot;
    logic header_frame_err;
    logic header_done;

    // Ingress to the slices
    logic beat_valid [5];
    logic [2:0] beat_antenna [5];
    logic [6:0] beat_chip [5];
    logic beat_half [5];
    logic [23:0] beat_data [5];
    logic [7:0] credit [5];

    // Command chain, west to east
    logic command_valid [5];
    logic [2:0] command_antenna [5];
    logic command_pass [5];
    logic command_half [5];

    // Reconstruction writes, west to east
    logic recon_valid [5];
    logic [2:0] recon_antenna [5];
    logic [6:0] recon_index [5];
    logic [15:0] recon_i [5];
    logic [15:0] recon_q [5];

    // Pass stream, east to west
    logic p_valid [5];
    logic [2:0] p_stream_antenna [5];
    logic p_stream_pass [5];
    logic [12:0] p_i [5];
    logic [12:0] p_q [5];

    // Covariance reads
    logic v_command;
    logic [6:0] v_chip;
    logic [8*13-1:0] v_residual_i;
    logic [8*13-1:0] v_residual_q;
    logic v_accumulate;
    logic v_read_issue;

    // Correlator to threshold unit
    logic tap_valid;
    logic [2:0] tap_antenna;
    logic tap_pass;
    logic [6:0] tap_index;
    logic [15:0] tap_i;
    logic [15:0] tap_q;

    // Threshold unit
    logic p1_done;
    logic [2:0] p1_antenna;
    logic c_start;
    logic [2:0] c_antenna;
    logic c_done;
    logic r_start;
    logic [2:0] r_antenna;
    logic r_valid;
    logic [2:0] r_antenna_out;
    logic [15:0] r_i;
    logic [15:0] r_q;
    logic r_done;
    logic p2_done;
    logic [2:0] p2_antenna;
    logic f_start;
    logic [2:0] f_antenna;
    logic f_done;

    // Egress producers
    logic result_credit;
    logic result_idle;
    logic threshold_issue;
    logic threshold_valid;
    logic [63:0] threshold_data;
    logic [1:0] threshold_user;
    logic covariance_issue;
    logic covariance_valid;
    logic [63:0] covariance_data;
    logic [1:0] covariance_user;
    logic covariance_last;

    // Resets
    reset_sync #(
        .PORT_COPY(1'b1)
    ) u_core_reset (
        .clk(core_clk),
        .reset_n_pin(core_rst_n),
        .test_mode(test_mode),
        .reset(core_rst),
        .port_reset(core_port_rst)
    );

    reset_sync u_axi_reset (
        .clk(axi_clk),
        .reset_n_pin(axi_rst_n),
        .test_mode(test_mode),
        .reset(axi_rst),
        .port_reset()
    );

    // Registers
    axi_registers #(
        .LANES(LANES)
    ) u_registers (
        .clk(axi_clk),
        .rst(axi_rst),
        .scan_en(scan_en),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .status_busy(busy),
        .status_frame_err(frame_err),
        .slot_count(slot_count),
        .enable(enable_config),
        .ksel(ksel_config),
        .alpha(alpha_config),
        .code(code),
        .frame_err_clear(frame_err_clear),
        .phase_toggle(phase_toggle)
    );

    // Sequencer
    sequencer #(
        .LANES(LANES)
    ) u_sequencer (
        .clk(core_clk),
        .rst(core_rst),
        .enable_config(enable_config),
        .ksel_config(ksel_config),
        .alpha_config(alpha_config),
        .phase_toggle(phase_toggle),
        .frame_err_clear(frame_err_clear),
        .enable(enable),
        .ksel(ksel),
        .alpha(alpha),
        .code_load(code_load),
        .busy(busy),
        .frame_err(frame_err),
        .slot_count(slot_count),
        .frame_error(frame_error),
        .slot_ready(slot_ready),
        .slot_ready_half(slot_ready_half),
        .slot_start(slot_start),
        .half_release(half_release),
        .slot_half(slot_half),
        .p_command(p_command),
        .p_antenna(p_antenna),
        .p_pass(p_pass),
        .p_stream_valid(p_valid[0]),
        .p1_done(p1_done),
        .p1_antenna(p1_antenna),
        .c_start(c_start),
        .c_antenna(c_antenna),
        .c_done(c_done),
        .r_start(r_start),
        .r_antenna(r_antenna),
        .r_done(r_done),
        .p2_done(p2_done),
        .p2_antenna(p2_antenna),
        .f_start(f_start),
        .f_antenna(f_antenna),
        .f_done(f_done),
        .recon_valid(recon_valid[0]),
        .recon_antenna(recon_antenna[0]),
        .recon_index(recon_index[0]),
        .v_start(v_start),
        .v_done(v_done),
        .send_start(send_start),
        .last_pushed(covariance_valid & covariance_last),
        .result_idle(result_idle),
        .header_request(header_request),
        .header_slot(header_slot),
        .header_frame_err(header_frame_err),
        .header_done(header_done)
    );

    // Ingress
    ingress #(
        .BUFFER_DEPTH(BUFFER_DEPTH)
    ) u_ingress (
        .clk(core_clk),
        .rst(core_rst),
        .port_rst(core_port_rst),
        .scan_en(scan_en),
        .s_smp_tdata(s_smp_tdata),
        .s_smp_tvalid(s_smp_tvalid),
        .s_smp_tlast(s_smp_tlast),
        .s_smp_tready(s_smp_tready),
        .enable(enable),
        .frame_error(frame_error),
        .beat_valid(beat_valid[0]),
        .beat_antenna(beat_antenna[0]),
        .beat_chip(beat_chip[0]),
        .beat_half(beat_half[0]),
        .beat_data(beat_data[0]),
        .credit_return(credit[0]),
        .slot_ready(slot_ready),
        .slot_ready_half(slot_ready_half),
        .slot_start(slot_start),
        .half_release(half_release)
    );

    // Chain ends
    assign command_valid[0] = p_command;
    assign command_antenna[0] = p_antenna;
    assign command_pass[0] = p_pass;
    assign command_half[0] = slot_half;
    assign credit[4] = 8'h00;
    assign p_valid[4] = 1'b0;
    assign p_stream_antenna[4] = 3'd0;
    assign p_stream_pass[4] = 1'b0;
    assign p_i[4] = 13'd0;
    assign p_q[4] = 13'd0;

    // Residual slices, one per antenna pair from west to east
    residual_slice #(
        .INDEX(0),
        .LANES(LANES),
        .BUFFER_DEPTH(BUFFER_DEPTH)
    ) u_slice0 (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .command_valid_in(command_valid[0]),
        .command_antenna_in(command_antenna[0]),
        .command_pass_in(command_pass[0]),
        .slot_half_in(command_half[0]),
        .command_valid_out(command_valid[1]),
        .command_antenna_out(command_antenna[1]),
        .command_pass_out(command_pass[1]),
        .slot_half_out(command_half[1]),
        .beat_valid_in(beat_valid[0]),
        .beat_antenna_in(beat_antenna[0]),
        .beat_chip_in(beat_chip[0]),
        .beat_half_in(beat_half[0]),
        .beat_data_in(beat_data[0]),
        .beat_valid_out(beat_valid[1]),
        .beat_antenna_out(beat_antenna[1]),
        .beat_chip_out(beat_chip[1]),
        .beat_half_out(beat_half[1]),
        .beat_data_out(beat_data[1]),
        .credit_in(credit[1]),
        .credit_out(credit[0]),
        .recon_valid_in(recon_valid[0]),
        .recon_antenna_in(recon_antenna[0]),
        .recon_index_in(recon_index[0]),
        .recon_i_in(recon_i[0]),
        .recon_q_in(recon_q[0]),
        .recon_valid_out(recon_valid[1]),
        .recon_antenna_out(recon_antenna[1]),
        .recon_index_out(recon_index[1]),
        .recon_i_out(recon_i[1]),
        .recon_q_out(recon_q[1]),
        .p_valid_in(p_valid[1]),
        .p_antenna_in(p_stream_antenna[1]),
        .p_pass_in(p_stream_pass[1]),
        .p_i_in(p_i[1]),
        .p_q_in(p_q[1]),
        .p_valid_out(p_valid[0]),
        .p_antenna_out(p_stream_antenna[0]),
        .p_pass_out(p_stream_pass[0]),
        .p_i_out(p_i[0]),
        .p_q_out(p_q[0]),
        .v_command(v_command),
        .v_chip(v_chip),
        .v_even_i(v_residual_i[0 +: 13]),
        .v_even_q(v_residual_q[0 +: 13]),
        .v_odd_i(v_residual_i[13 +: 13]),
        .v_odd_q(v_residual_q[13 +: 13]),
        .v_read_issue(v_read_issue)
    );

    residual_slice #(
        .INDEX(1),
        .LANES(LANES),
        .BUFFER_DEPTH(BUFFER_DEPTH)
    ) u_slice1 (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .command_valid_in(command_valid[1]),
        .command_antenna_in(command_antenna[1]),
        .command_pass_in(command_pass[1]),
        .slot_half_in(command_half[1]),
        .command_valid_out(command_valid[2]),
        .command_antenna_out(command_antenna[2]),
        .command_pass_out(command_pass[2]),
        .slot_half_out(command_half[2]),
        .beat_valid_in(beat_valid[1]),
        .beat_antenna_in(beat_antenna[1]),
        .beat_chip_in(beat_chip[1]),
        .beat_half_in(beat_half[1]),
        .beat_data_in(beat_data[1]),
        .beat_valid_out(beat_valid[2]),
        .beat_antenna_out(beat_antenna[2]),
        .beat_chip_out(beat_chip[2]),
        .beat_half_out(beat_half[2]),
        .beat_data_out(beat_data[2]),
        .credit_in(credit[2]),
        .credit_out(credit[1]),
        .recon_valid_in(recon_valid[1]),
        .recon_antenna_in(recon_antenna[1]),
        .recon_index_in(recon_index[1]),
        .recon_i_in(recon_i[1]),
        .recon_q_in(recon_q[1]),
        .recon_valid_out(recon_valid[2]),
        .recon_antenna_out(recon_antenna[2]),
        .recon_index_out(recon_index[2]),
        .recon_i_out(recon_i[2]),
        .recon_q_out(recon_q[2]),
        .p_valid_in(p_valid[2]),
        .p_antenna_in(p_stream_antenna[2]),
        .p_pass_in(p_stream_pass[2]),
        .p_i_in(p_i[2]),
        .p_q_in(p_q[2]),
        .p_valid_out(p_valid[1]),
        .p_antenna_out(p_stream_antenna[1]),
        .p_pass_out(p_stream_pass[1]),
        .p_i_out(p_i[1]),
        .p_q_out(p_q[1]),
        .v_command(v_command),
        .v_chip(v_chip),
        .v_even_i(v_residual_i[26 +: 13]),
        .v_even_q(v_residual_q[26 +: 13]),
        .v_odd_i(v_residual_i[39 +: 13]),
        .v_odd_q(v_residual_q[39 +: 13]),
        .v_read_issue()
    );

    residual_slice #(
        .INDEX(2),
        .LANES(LANES),
        .BUFFER_DEPTH(BUFFER_DEPTH)
    ) u_slice2 (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .command_valid_in(command_valid[2]),
        .command_antenna_in(command_antenna[2]),
        .command_pass_in(command_pass[2]),
        .slot_half_in(command_half[2]),
        .command_valid_out(command_valid[3]),
        .command_antenna_out(command_antenna[3]),
        .command_pass_out(command_pass[3]),
        .slot_half_out(command_half[3]),
        .beat_valid_in(beat_valid[2]),
        .beat_antenna_in(beat_antenna[2]),
        .beat_chip_in(beat_chip[2]),
        .beat_half_in(beat_half[2]),
        .beat_data_in(beat_data[2]),
        .beat_valid_out(beat_valid[3]),
        .beat_antenna_out(beat_antenna[3]),
        .beat_chip_out(beat_chip[3]),
        .beat_half_out(beat_half[3]),
        .beat_data_out(beat_data[3]),
        .credit_in(credit[3]),
        .credit_out(credit[2]),
        .recon_valid_in(recon_valid[2]),
        .recon_antenna_in(recon_antenna[2]),
        .recon_index_in(recon_index[2]),
        .recon_i_in(recon_i[2]),
        .recon_q_in(recon_q[2]),
        .recon_valid_out(recon_valid[3]),
        .recon_antenna_out(recon_antenna[3]),
        .recon_index_out(recon_index[3]),
        .recon_i_out(recon_i[3]),
        .recon_q_out(recon_q[3]),
        .p_valid_in(p_valid[3]),
        .p_antenna_in(p_stream_antenna[3]),
        .p_pass_in(p_stream_pass[3]),
        .p_i_in(p_i[3]),
        .p_q_in(p_q[3]),
        .p_valid_out(p_valid[2]),
        .p_antenna_out(p_stream_antenna[2]),
        .p_pass_out(p_stream_pass[2]),
        .p_i_out(p_i[2]),
        .p_q_out(p_q[2]),
        .v_command(v_command),
        .v_chip(v_chip),
        .v_even_i(v_residual_i[52 +: 13]),
        .v_even_q(v_residual_q[52 +: 13]),
        .v_odd_i(v_residual_i[65 +: 13]),
        .v_odd_q(v_residual_q[65 +: 13]),
        .v_read_issue()
    );

    residual_slice #(
        .INDEX(3),
        .LANES(LANES),
        .BUFFER_DEPTH(BUFFER_DEPTH)
    ) u_slice3 (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .command_valid_in(command_valid[3]),
        .command_antenna_in(command_antenna[3]),
        .command_pass_in(command_pass[3]),
        .slot_half_in(command_half[3]),
        .command_valid_out(command_valid[4]),
        .command_antenna_out(command_antenna[4]),
        .command_pass_out(command_pass[4]),
        .slot_half_out(command_half[4]),
        .beat_valid_in(beat_valid[3]),
        .beat_antenna_in(beat_antenna[3]),
        .beat_chip_in(beat_chip[3]),
        .beat_half_in(beat_half[3]),
        .beat_data_in(beat_data[3]),
        .beat_valid_out(beat_valid[4]),
        .beat_antenna_out(beat_antenna[4]),
        .beat_chip_out(beat_chip[4]),
        .beat_half_out(beat_half[4]),
        .beat_data_out(beat_data[4]),
        .credit_in(credit[4]),
        .credit_out(credit[3]),
        .recon_valid_in(recon_valid[3]),
        .recon_antenna_in(recon_antenna[3]),
        .recon_index_in(recon_index[3]),
        .recon_i_in(recon_i[3]),
        .recon_q_in(recon_q[3]),
        .recon_valid_out(recon_valid[4]),
        .recon_antenna_out(recon_antenna[4]),
        .recon_index_out(recon_index[4]),
        .recon_i_out(recon_i[4]),
        .recon_q_out(recon_q[4]),
        .p_valid_in(p_valid[4]),
        .p_antenna_in(p_stream_antenna[4]),
        .p_pass_in(p_stream_pass[4]),
        .p_i_in(p_i[4]),
        .p_q_in(p_q[4]),
        .p_valid_out(p_valid[3]),
        .p_antenna_out(p_stream_antenna[3]),
        .p_pass_out(p_stream_pass[3]),
        .p_i_out(p_i[3]),
        .p_q_out(p_q[3]),
        .v_command(v_command),
        .v_chip(v_chip),
        .v_even_i(v_residual_i[78 +: 13]),
        .v_even_q(v_residual_q[78 +: 13]),
        .v_odd_i(v_residual_i[91 +: 13]),
        .v_odd_q(v_residual_q[91 +: 13]),
        .v_read_issue()
    );

    // Correlator bank
    correlator_bank #(
        .LANES(LANES)
    ) u_correlator (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .code(code),
        .code_load(code_load),
        .in_valid(p_valid[0]),
        .in_antenna(p_stream_antenna[0]),
        .in_pass(p_stream_pass[0]),
        .in_i(p_i[0]),
        .in_q(p_q[0]),
        .tap_valid(tap_valid),
        .tap_antenna(tap_antenna),
        .tap_pass(tap_pass),
        .tap_index(tap_index),
        .tap_i(tap_i),
        .tap_q(tap_q)
    );

    // Threshold unit
    threshold_unit #(
        .LANES(LANES)
    ) u_threshold (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .ksel(ksel),
        .alpha(alpha),
        .tap_valid(tap_valid),
        .tap_antenna(tap_antenna),
        .tap_pass(tap_pass),
        .tap_index(tap_index),
        .tap_i(tap_i),
        .tap_q(tap_q),
        .p1_done(p1_done),
        .p1_antenna(p1_antenna),
        .c_start(c_start),
        .c_antenna(c_antenna),
        .c_done(c_done),
        .r_start(r_start),
        .r_antenna(r_antenna),
        .r_valid(r_valid),
        .r_antenna_out(r_antenna_out),
        .r_i(r_i),
        .r_q(r_q),
        .r_done(r_done),
        .p2_done(p2_done),
        .p2_antenna(p2_antenna),
        .f_start(f_start),
        .f_antenna(f_antenna),
        .f_done(f_done),
        .result_credit(result_credit),
        .result_issue(threshold_issue),
        .result_valid(threshold_valid),
        .result_data(threshold_data),
        .result_user(threshold_user)
    );

    // Reconstruction bank
    reconstruction_bank #(
        .LANES(LANES)
    ) u_reconstruction (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .code(code),
        .code_load(code_load),
        .in_valid(r_valid),
        .in_antenna(r_antenna_out),
        .in_i(r_i),
        .in_q(r_q),
        .out_valid(recon_valid[0]),
        .out_antenna(recon_antenna[0]),
        .out_index(recon_index[0]),
        .out_i(recon_i[0]),
        .out_q(recon_q[0])
    );

    // Covariance unit
    covariance_unit u_covariance (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .v_start(v_start),
        .v_done(v_done),
        .v_command(v_command),
        .v_chip(v_chip),
        .v_residual_i(v_residual_i),
        .v_residual_q(v_residual_q),
        .v_accumulate(v_accumulate),
        .send_start(send_start),
        .send_done(),
        .result_credit(result_credit),
        .result_issue(covariance_issue),
        .result_valid(covariance_valid),
        .result_data(covariance_data),
        .result_user(covariance_user),
        .result_last(covariance_last)
    );

    // Egress
    egress #(
        .LANES(LANES)
    ) u_egress (
        .clk(core_clk),
        .rst(core_rst),
        .port_rst(core_port_rst),
        .scan_en(scan_en),
        .header_request(header_request),
        .header_slot(header_slot),
        .header_ksel(ksel),
        .header_alpha(alpha),
        .header_frame_err(header_frame_err),
        .header_done(header_done),
        .threshold_issue(threshold_issue),
        .threshold_valid(threshold_valid),
        .threshold_data(threshold_data),
        .threshold_user(threshold_user),
        .covariance_issue(covariance_issue),
        .covariance_valid(covariance_valid),
        .covariance_data(covariance_data),
        .covariance_user(covariance_user),
        .covariance_last(covariance_last),
        .result_credit(result_credit),
        .result_idle(result_idle),
        .m_res_tdata(m_res_tdata),
        .m_res_tuser(m_res_tuser),
        .m_res_tvalid(m_res_tvalid),
        .m_res_tlast(m_res_tlast),
        .m_res_tready(m_res_tready)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 16'h0000;

    // Fixed-latency residual path: the covariance accumulator updates on the sixth edge after
    // the reconstruction SRAM's address register loads for a covariance read. Accumulates run
    // back to back within a row, so the check also ties the first one of every row to its read.
    logic [6:1] v_issue_trail;
    logic v_accumulate_seen;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            v_issue_trail <= 6'd0;
            v_accumulate_seen <= 1'b0;
        end else begin
            v_issue_trail <= {v_issue_trail[5:1], v_read_issue};
            v_accumulate_seen <= v_accumulate;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst) begin
            assert (!v_issue_trail[6] || v_accumulate)
            else $error("balkhash_ce: no covariance accumulate 6 edges after the residual address");
            assert (!(v_accumulate && !v_accumulate_seen) || v_issue_trail[6])
            else $error("balkhash_ce: covariance row started off the 6-edge residual latency");
        end
    end

endmodule
