// Correlator lane: one tap's complex accumulator and its shadow copy
module correlator_lane (
    input  logic lane_clk,
    input  logic shadow_clk,
    input  logic first,
    input  logic [1:0] symbol,
    input  logic [12:0] sample_i,
    input  logic [12:0] sample_q,
    input  logic [12:0] complement_i,
    input  logic [12:0] complement_q,
    output logic [15:0] tap_i,
    output logic [15:0] tap_q
);

    logic [12:0] operand_i;
    logic [12:0] operand_q;
    logic carry_i;
    logic carry_q;
    logic [19:0] base_i;
    logic [19:0] base_q;
    logic [19:0] sum_i;
    logic [19:0] sum_q;

    // Product with conj(j^s): (I, Q), (Q, -I), (-I, -Q), (-Q, I)
    always_comb begin
        case (symbol)
            2'd0: begin
                operand_i = sample_i;
                operand_q = sample_q;
            end
            2'd1: begin
                operand_i = sample_q;
                operand_q = complement_i;
            end
            2'd2: begin
                operand_i = complement_i;
                operand_q = complement_q;
            end
            default: begin
                operand_i = complement_q;
                operand_q = sample_i;
            end
        endcase
    end

    // A negated part is its complement plus a carry into the adder
    assign carry_i = symbol[1];
    assign carry_q = symbol[1] ^ symbol[0];

    // Restart on the first chip of a group
    assign base_i = first ? 20'd0 : sum_i;
    assign base_q = first ? 20'd0 : sum_q;

    // Accumulate
    always_ff @(posedge lane_clk) begin
        sum_i <= base_i + {{7{operand_i[12]}}, operand_i} + {19'd0, carry_i};
        sum_q <= base_q + {{7{operand_q[12]}}, operand_q} + {19'd0, carry_q};
    end

    // Shadow copy, sum >>> 4
    always_ff @(posedge shadow_clk) begin
        tap_i <= sum_i[19:4];
        tap_q <= sum_q[19:4];
    end

endmodule
