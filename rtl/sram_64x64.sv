// Single-port SRAM wrapper: registered request, capture register at the macro's output pins
module sram_64x64 (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic enable,
    input  logic write,
    input  logic [5:0] address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic enable_q;
    logic write_q;
    logic [5:0] address_q;
    logic [63:0] write_data_q;
    logic [63:0] macro_dout;
    logic write_data_clk;
    logic read_issue;
    logic read_data_clk;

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

    clock_gate u_write_data_gate (
        .clk(clk),
        .enable(write || rst),
        .test_enable(scan_en),
        .gated_clk(write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        write_data_q <= write_data;
    end

    // BIST port unused; A_DLY tied high as the datasheet asks
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable_q),
        .A_WEN(write_q),
        .A_REN(~write_q),
        .A_ADDR(address_q),
        .A_DIN(write_data_q),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR({6{1'b0}}),
        .A_BIST_DIN({64{1'b0}}),
        .A_BIST_BM({64{1'b0}})
    );

    // Capture register with no logic in front: the read path is 5.15 ns at the slow corner
    // Its gate opens on the read that the macro sampled a cycle earlier, kept in a register. The read data
    // itself comes too late for the gate, whose clock runs ahead of the capture register's.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_issue <= 1'b0;
        end else begin
            read_issue <= enable_q && !write_q;
        end
    end

    clock_gate u_read_data_gate (
        .clk(clk),
        .enable(read_issue || rst),
        .test_enable(scan_en),
        .gated_clk(read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        read_data <= macro_dout;
    end

endmodule
