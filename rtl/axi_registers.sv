// AXI4-Lite slave and register file on axi_clk.
// We take one write and one read at a time. A write acts on the edge where the later of its address
// and data is accepted, so a read accepted on that edge still returns the old value. STATUS and
// SLOT_COUNT belong to the core and are only read here, and a FRAME_ERR clear leaves as a
// one-cycle strobe that the core takes on its matching edge.
module axi_registers #(
    parameter int LANES = 32
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,

    input  logic [11:0] s_axi_awaddr,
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
    input  logic s_axi_arvalid,
    output logic s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0] s_axi_rresp,
    output logic s_axi_rvalid,
    input  logic s_axi_rready,

    input  logic status_busy,
    input  logic status_frame_err,
    input  logic [15:0] slot_count,

    output logic enable,
    output logic [1:0] ksel,
    output logic [7:0] alpha,
    output logic [255:0] code,
    output logic frame_err_clear,
    output logic phase_toggle
);

    localparam logic [9:0] WORD_ID = 10'h000;
    localparam logic [9:0] WORD_CTRL = 10'h001;
    localparam logic [9:0] WORD_CONFIG = 10'h002;
    localparam logic [9:0] WORD_STATUS = 10'h003;
    localparam logic [9:0] WORD_SLOT_COUNT = 10'h004;
    localparam logic [6:0] WORD_CODE_BASE = 7'h01;

    localparam logic [15:0] BLOCK_CODE = 16'hBA1C;
    localparam logic [7:0] REVISION = 8'h01;

    logic awready_q;
    logic wready_q;
    logic bvalid_q;
    logic arready_q;
    logic rvalid_q;
    logic [31:0] rdata_q;

    logic address_held;
    logic data_held;
    logic [9:0] held_word;
    logic [31:0] held_data;
    logic [3:0] held_strobe;

    logic address_accept;
    logic data_accept;
    logic address_present;
    logic data_present;
    logic write_fire;
    logic [9:0] write_word;
    logic [31:0] write_data;
    logic [3:0] write_strobe;
    logic address_held_next;
    logic data_held_next;
    logic bvalid_next;

    logic read_accept;
    logic rvalid_next;
    logic [9:0] read_word;
    logic [31:0] read_value;

    logic write_ctrl;
    logic write_config;
    logic write_status;
    logic write_code;
    logic [2:0] write_code_index;

    logic control_clk;
    logic code_clk;

    logic [31:0] code_word [8];

    // Write channel handshakes
    assign address_accept = s_axi_awvalid & awready_q;
    assign data_accept = s_axi_wvalid & wready_q;
    assign address_present = address_held | address_accept;
    assign data_present = data_held | data_accept;
    assign write_fire = address_present & data_present;

    assign write_word = address_held ? held_word : s_axi_awaddr[11:2];
    assign write_data = data_held ? held_data : s_axi_wdata;
    assign write_strobe = data_held ? held_strobe : s_axi_wstrb;

    assign address_held_next = address_present & ~write_fire;
    assign data_held_next = data_present & ~write_fire;
    assign bvalid_next = write_fire | (bvalid_q & ~s_axi_bready);

    always_ff @(posedge clk) begin
        if (rst) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            bvalid_q <= 1'b0;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
        end else begin
            address_held <= address_held_next;
            data_held <= data_held_next;
            bvalid_q <= bvalid_next;
            awready_q <= ~(address_held_next | bvalid_next);
            wready_q <= ~(data_held_next | bvalid_next);
        end
    end

    always_ff @(posedge clk) begin
        if (address_accept) begin
            held_word <= s_axi_awaddr[11:2];
        end
        if (data_accept) begin
            held_data <= s_axi_wdata;
            held_strobe <= s_axi_wstrb;
        end
    end

    // Address decode
    assign write_ctrl = write_fire & (write_word == WORD_CTRL);
    assign write_config = write_fire & (write_word == WORD_CONFIG);
    assign write_status = write_fire & (write_word == WORD_STATUS);
    assign write_code = write_fire & (write_word[9:3] == WORD_CODE_BASE);
    assign write_code_index = write_word[2:0];

    // CTRL and CONFIG bank
    clock_gate u_control_gate (
        .clk(clk),
        .enable(write_ctrl | write_config | rst),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            enable <= 1'b0;
            ksel <= 2'd3;
            alpha <= 8'h20;
        end else begin
            if (write_ctrl && write_strobe[0]) begin
                enable <= write_data[0];
            end
            if (write_config && write_strobe[0]) begin
                ksel <= write_data[1:0];
            end
            if (write_config && write_strobe[1]) begin
                alpha <= write_data[15:8];
            end
        end
    end

    // Code bank
    clock_gate u_code_gate (
        .clk(clk),
        .enable(write_code | rst),
        .test_enable(scan_en),
        .gated_clk(code_clk)
    );

    for (genvar word = 0; word < 8; word++) begin : g_code
        for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : g_byte
            always_ff @(posedge code_clk) begin
                if (rst) begin
                    code_word[word][8 * byte_lane +: 8] <= 8'h00;
                end else if (write_code && write_code_index == 3'(word) && write_strobe[byte_lane]) begin
                    code_word[word][8 * byte_lane +: 8] <= write_data[8 * byte_lane +: 8];
                end
            end
        end
        assign code[32 * word +: 32] = code_word[word];
    end

    // FRAME_ERR clear strobe, one axi_clk cycle long
    always_ff @(posedge clk) begin
        if (rst) begin
            frame_err_clear <= 1'b0;
        end else begin
            frame_err_clear <= write_status & write_strobe[0] & write_data[1];
        end
    end

    // Phase marker for the core
    always_ff @(posedge clk) begin
        if (rst) begin
            phase_toggle <= 1'b0;
        end else begin
            phase_toggle <= ~phase_toggle;
        end
    end

    // Read channel
    assign read_accept = s_axi_arvalid & arready_q;
    assign rvalid_next = read_accept | (rvalid_q & ~s_axi_rready);
    assign read_word = s_axi_araddr[11:2];

    always_comb begin
        read_value = 32'h0;
        if (read_word == WORD_ID) begin
            read_value = {BLOCK_CODE, REVISION, 8'(LANES)};
        end
        if (read_word == WORD_CTRL) begin
            read_value = {31'h0, enable};
        end
        if (read_word == WORD_CONFIG) begin
            read_value = {16'h0, alpha, 6'h0, ksel};
        end
        if (read_word == WORD_STATUS) begin
            read_value = {30'h0, status_frame_err, status_busy};
        end
        if (read_word == WORD_SLOT_COUNT) begin
            read_value = {16'h0, slot_count};
        end
        if (read_word[9:3] == WORD_CODE_BASE) begin
            read_value = code_word[read_word[2:0]];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            arready_q <= 1'b1;
            rvalid_q <= 1'b0;
            rdata_q <= 32'h0;
        end else begin
            arready_q <= ~rvalid_next;
            rvalid_q <= rvalid_next;
            if (read_accept) begin
                rdata_q <= read_value;
            end
        end
    end

    // Ports are held low from the first cycle of the domain reset
    assign s_axi_awready = awready_q & ~rst;
    assign s_axi_wready = wready_q & ~rst;
    assign s_axi_bvalid = bvalid_q & ~rst;
    assign s_axi_arready = arready_q & ~rst;
    assign s_axi_rvalid = rvalid_q & ~rst;
    assign s_axi_rdata = rdata_q;
    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;

endmodule
