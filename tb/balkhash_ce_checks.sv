`timescale 1ns / 1ps

// Checks bound to the kit clock gates and the SRAM macros, which keep their names in a flat netlist

// Clock gates carry scan_en on their test enable
module balkhash_ce_gate_checks (
    input logic clk,
    input logic test_enable,
    input logic scan_en
);

    always @(posedge clk) begin
        if (test_enable !== scan_en) begin
            $error("%m: test enable is %b while scan_en is %b", test_enable, scan_en);
        end
    end

endmodule

// No macro is enabled while the core reset is held in functional mode.
// Requests come only from the ingress and from the passes of a slot, and a
// core reset drops the slot and closes the sample port. The synchronized
// reset reaches the request registers two edges after the pin falls, and
// they are clear from the third.
module balkhash_ce_macro_checks (
    input logic clk,
    input logic enable,
    input logic reset_n,
    input logic scan_en
);

    localparam int SETTLE_EDGES = 3;

    int reset_edges = 0;

    always @(posedge clk) begin
        if (reset_n === 1'b0 && scan_en === 1'b0 && reset_edges >= SETTLE_EDGES && enable !== 1'b0) begin
            $error("%m: macro enable is %b during a core reset", enable);
        end
        if (reset_n !== 1'b0) begin
            reset_edges <= 0;
        end else if (reset_edges < SETTLE_EDGES) begin
            reset_edges <= reset_edges + 1;
        end
    end

endmodule

bind sg13g2_slgcp_1 balkhash_ce_gate_checks u_checks (
    .clk(CLK),
    .test_enable(SCE),
    .scan_en(balkhash_ce_tb.scan_en)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist balkhash_ce_macro_checks u_checks (
    .clk(A_CLK),
    .enable(A_MEN),
    .reset_n(balkhash_ce_tb.core_rst_n),
    .scan_en(balkhash_ce_tb.scan_en)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist balkhash_ce_macro_checks u_checks (
    .clk(A_CLK),
    .enable(A_MEN),
    .reset_n(balkhash_ce_tb.core_rst_n),
    .scan_en(balkhash_ce_tb.scan_en)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist balkhash_ce_macro_checks u_checks (
    .clk(A_CLK),
    .enable(A_MEN),
    .reset_n(balkhash_ce_tb.core_rst_n),
    .scan_en(balkhash_ce_tb.scan_en)
);
