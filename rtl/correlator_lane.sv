// Correlator lane: one tap's complex accumulator and its shadow copy.
// Each part accumulates in two 10-bit halves, and the carry out of the low half is registered and
// added into the high half with the next chip, so the loop holds a 10-bit add. The shadow keeps the
// last carry beside the halves, and the bank adds it in where it reads lane 0. During unloading the
// shadows of a bank form a shift chain towards lane 0.
module correlator_lane (
    input  logic lane_clk,
    input  logic shadow_clk,
    input  logic first,
    input  logic store,
    input  logic [1:0] symbol,
    input  logic [12:0] sample_i,
    input  logic [12:0] sample_q,
    input  logic [12:0] complement_i,
    input  logic [12:0] complement_q,
    input  logic [16:0] next_i,
    input  logic [16:0] next_q,
    output logic [16:0] tap_i,
    output logic [16:0] tap_q
);

    logic [12:0] operand_i;
    logic [12:0] operand_q;
    logic negate_i;
    logic negate_q;
    logic [9:0] low_i;
    logic [9:0] low_q;
    logic [9:0] high_i;
    logic [9:0] high_q;
    logic carry_i;
    logic carry_q;
    logic [10:0] low_sum_i;
    logic [10:0] low_sum_q;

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

    // A negated part is its complement plus a carry into the low half
    assign negate_i = symbol[1];
    assign negate_q = symbol[1] ^ symbol[0];

    // Low halves, restarted on the first chip of a group
    assign low_sum_i = {1'b0, first ? 10'd0 : low_i} + {1'b0, operand_i[9:0]} + {10'd0, negate_i};
    assign low_sum_q = {1'b0, first ? 10'd0 : low_q} + {1'b0, operand_q[9:0]} + {10'd0, negate_q};

    // Accumulate
    always_ff @(posedge lane_clk) begin
        low_i <= low_sum_i[9:0];
        low_q <= low_sum_q[9:0];
        carry_i <= low_sum_i[10];
        carry_q <= low_sum_q[10];
        if (first) begin
            high_i <= {{7{operand_i[12]}}, operand_i[12:10]};
            high_q <= {{7{operand_q[12]}}, operand_q[12:10]};
        end else begin
            high_i <= high_i + {{7{operand_i[12]}}, operand_i[12:10]} + {9'd0, carry_i};
            high_q <= high_q + {{7{operand_q[12]}}, operand_q[12:10]} + {9'd0, carry_q};
        end
    end

    // Shadow copy: carry, high half and the low half's bits kept by sum >>> 4
    always_ff @(posedge shadow_clk) begin
        if (store) begin
            tap_i <= {carry_i, high_i, low_i[9:4]};
            tap_q <= {carry_q, high_q, low_q[9:4]};
        end else begin
            tap_i <= next_i;
            tap_q <= next_q;
        end
    end

endmodule
