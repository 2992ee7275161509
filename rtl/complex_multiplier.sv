// e_a conj(e_b) for 13-bit residuals in two stages: partial products on the split b operand, then the sums
module complex_multiplier (
    input  logic clk,
    input  logic [12:0] a_i,
    input  logic [12:0] a_q,
    input  logic [12:0] b_i,
    input  logic [12:0] b_q,
    output logic [26:0] product_re,
    output logic [26:0] product_im
);

    logic signed [12:0] a_i_signed;
    logic signed [12:0] a_q_signed;
    logic signed [5:0] b_i_high;
    logic signed [5:0] b_q_high;
    logic signed [7:0] b_i_low;
    logic signed [7:0] b_q_low;

    assign a_i_signed = a_i;
    assign a_q_signed = a_q;
    assign b_i_high = b_i[12:7];
    assign b_q_high = b_q[12:7];
    assign b_i_low = {1'b0, b_i[6:0]};
    assign b_q_low = {1'b0, b_q[6:0]};

    // Partial products
    // b = 128 b_high + b_low, with b_high signed and b_low unsigned.
    logic signed [18:0] ii_high;
    logic signed [18:0] qq_high;
    logic signed [18:0] qi_high;
    logic signed [18:0] iq_high;
    logic signed [19:0] ii_low;
    logic signed [19:0] qq_low;
    logic signed [19:0] qi_low;
    logic signed [19:0] iq_low;

    always_ff @(posedge clk) begin
        ii_high <= 19'(a_i_signed * b_i_high);
        qq_high <= 19'(a_q_signed * b_q_high);
        qi_high <= 19'(a_q_signed * b_i_high);
        iq_high <= 19'(a_i_signed * b_q_high);
        ii_low <= 20'(a_i_signed * b_i_low);
        qq_low <= 20'(a_q_signed * b_q_low);
        qi_low <= 20'(a_q_signed * b_i_low);
        iq_low <= 20'(a_i_signed * b_q_low);
    end

    // Sums
    // re = aI bI + aQ bQ, im = aQ bI - aI bQ
    always_ff @(posedge clk) begin
        product_re <= (27'(ii_high) <<< 7) + 27'(ii_low) + (27'(qq_high) <<< 7) + 27'(qq_low);
        product_im <= (27'(qi_high) <<< 7) + 27'(qi_low) - (27'(iq_high) <<< 7) - 27'(iq_low);
    end

endmodule
