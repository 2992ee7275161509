// Single-port SRAM wrapper: registered request, capture register at the macro's output pins.
// Writes cover either 32-bit half of the word or both.
module sram_256x64 #(
    parameter bit CAPTURE_GATE = 1'b0,
    parameter bit WRITE_GATE = 1'b0
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic enable,
    input  logic write,
    input  logic [7:0] address,
    input  logic [63:0] write_data,
    input  logic [1:0] write_halves,
    output logic [63:0] read_data
);

    logic enable_q;
    logic write_q;
    logic [7:0] address_q;
    logic [63:0] write_data_q;
    logic [1:0] write_halves_q;
    logic [63:0] macro_dout;

    // Request registers beside the macro
    always_ff @(posedge clk) begin
        if (rst) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
        end else begin
            enable_q <= enable;
            write_q <= write;
        end
    end

    always_ff @(posedge clk) begin
        address_q <= address;
    end

    // The macro takes the write word and its halves only on a write
    logic write_clk;

    if (WRITE_GATE) begin : g_write_gate
        clock_gate u_write_gate (
            .clk(clk),
            .enable(rst || write),
            .test_enable(scan_en),
            .gated_clk(write_clk)
        );
    end else begin : g_write_free
        assign write_clk = clk;
    end

    always_ff @(posedge write_clk) begin
        write_data_q <= write_data;
        write_halves_q <= write_halves;
    end

    // BIST port unused; A_DLY tied high as the datasheet asks
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable_q),
        .A_WEN(write_q),
        .A_REN(~write_q),
        .A_ADDR(address_q),
        .A_DIN(write_data_q),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM({{32{write_halves_q[1]}}, {32{write_halves_q[0]}}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR({8{1'b0}}),
        .A_BIST_DIN({64{1'b0}}),
        .A_BIST_BM({64{1'b0}})
    );

    // Capture register with no logic in front: the read path is 5.15 ns at the slow corner
    logic capture_clk;

    if (CAPTURE_GATE) begin : g_capture_gate
        logic read_issued;

        // The gate opens for the edge after a read, from a flag registered at the macro's own edge
        always_ff @(posedge clk) begin
            if (rst) begin
                read_issued <= 1'b0;
            end else begin
                read_issued <= enable_q && !write_q;
            end
        end

        clock_gate u_capture_gate (
            .clk(clk),
            .enable(rst || read_issued),
            .test_enable(scan_en),
            .gated_clk(capture_clk)
        );
    end else begin : g_capture_free
        assign capture_clk = clk;
    end

    always_ff @(posedge capture_clk) begin
        read_data <= macro_dout;
    end

endmodule
