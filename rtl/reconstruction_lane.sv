// Reconstruction lane: one chip's complex accumulator and its shadow copy
module reconstruction_lane (
    input  logic lane_clk,
    input  logic shadow_clk,
    input  logic first,
    input  logic [1:0] symbol,
    input  logic [15:0] tap_i,
    input  logic [15:0] tap_q,
    input  logic [15:0] complement_i,
    input  logic [15:0] complement_q,
    output logic [20:0] chip_i,
    output logic [20:0] chip_q
);

    logic [15:0] operand_i;
    logic [15:0] operand_q;
    logic carry_i;
    logic carry_q;
    logic [23:0] base_i;
    logic [23:0] base_q;
    logic [23:0] sum_i;
    logic [23:0] sum_q;

    // Product with j^s: (I, Q), (-Q, I), (-I, -Q), (Q, -I)
    always_comb begin
        case (symbol)
            2'd0: begin
                operand_i = tap_i;
                operand_q = tap_q;
            end
            2'd1: begin
                operand_i = complement_q;
                operand_q = tap_i;
            end
            2'd2: begin
                operand_i = complement_i;
                operand_q = complement_q;
            end
            default: begin
                operand_i = tap_q;
                operand_q = complement_i;
            end
        endcase
    end

    // A negated part is its complement plus a carry into the adder
    assign carry_i = symbol[1] ^ symbol[0];
    assign carry_q = symbol[1];

    // Restart on the first tap of a group
    assign base_i = first ? 24'd0 : sum_i;
    assign base_q = first ? 24'd0 : sum_q;

    // Accumulate
    always_ff @(posedge lane_clk) begin
        sum_i <= base_i + {{8{operand_i[15]}}, operand_i} + {23'd0, carry_i};
        sum_q <= base_q + {{8{operand_q[15]}}, operand_q} + {23'd0, carry_q};
    end

    // Shadow copy, sum >>> 3; the bank saturates after its output select
    always_ff @(posedge shadow_clk) begin
        chip_i <= sum_i[23:3];
        chip_q <= sum_q[23:3];
    end

endmodule
