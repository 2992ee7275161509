// Reconstruction lane: one chip's complex accumulator and its shadow register.
// Each part accumulates in two 12-bit halves, and the carry out of the low half is registered and
// added into the high half with the next tap, so the loop holds a 12-bit add. The shadow keeps the
// last carry beside the halves, and the bank adds it in where it reads lane 0. During unloading the
// shadows of a bank form a shift chain towards lane 0.
module reconstruction_lane (
    input  logic lane_clk,
    input  logic shadow_clk,
    input  logic first,
    input  logic store,
    input  logic [3:0] select,
    input  logic negate_i,
    input  logic negate_q,
    input  logic [15:0] tap_i,
    input  logic [15:0] tap_q,
    input  logic [15:0] complement_i,
    input  logic [15:0] complement_q,
    input  logic [21:0] next_i,
    input  logic [21:0] next_q,
    output logic [21:0] chip_i,
    output logic [21:0] chip_q
);

    logic [15:0] operand_i;
    logic [15:0] operand_q;
    logic [11:0] low_i;
    logic [11:0] low_q;
    logic [11:0] high_i;
    logic [11:0] high_q;
    logic carry_i;
    logic carry_q;
    logic [12:0] low_sum_i;
    logic [12:0] low_sum_q;

    // Product with j^s, selected one-hot by s: (I, Q), (-Q, I), (-I, -Q), (Q, -I). A negated part is
    // its complement plus a carry into the low half.
    assign operand_i = ({16{select[0]}} & tap_i) | ({16{select[1]}} & complement_q)
                     | ({16{select[2]}} & complement_i) | ({16{select[3]}} & tap_q);
    assign operand_q = ({16{select[0]}} & tap_q) | ({16{select[1]}} & tap_i)
                     | ({16{select[2]}} & complement_q) | ({16{select[3]}} & complement_i);

    // Low halves, restarted on the first tap of a group
    assign low_sum_i = {1'b0, first ? 12'd0 : low_i} + {1'b0, operand_i[11:0]} + {12'd0, negate_i};
    assign low_sum_q = {1'b0, first ? 12'd0 : low_q} + {1'b0, operand_q[11:0]} + {12'd0, negate_q};

    // Accumulate
    always_ff @(posedge lane_clk) begin
        low_i <= low_sum_i[11:0];
        low_q <= low_sum_q[11:0];
        carry_i <= low_sum_i[12];
        carry_q <= low_sum_q[12];
        if (first) begin
            high_i <= {{8{operand_i[15]}}, operand_i[15:12]};
            high_q <= {{8{operand_q[15]}}, operand_q[15:12]};
        end else begin
            high_i <= high_i + {{8{operand_i[15]}}, operand_i[15:12]} + {11'd0, carry_i};
            high_q <= high_q + {{8{operand_q[15]}}, operand_q[15:12]} + {11'd0, carry_q};
        end
    end

    // Shadow: carry, high half and the low half's bits kept by sum >>> 3
    always_ff @(posedge shadow_clk) begin
        if (store) begin
            chip_i <= {carry_i, high_i, low_i[11:3]};
            chip_q <= {carry_q, high_q, low_q[11:3]};
        end else begin
            chip_i <= next_i;
            chip_q <= next_q;
        end
    end

endmodule
