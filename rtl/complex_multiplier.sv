// e_a conj(e_b) for 13-bit residuals in two stages: sub-products of the split operands, then their sums.
// Both operands split as x = 128 h + l, h signed and l unsigned, so the first stage holds only 7 x 7 products.
// Each part of the product leaves as a high and a low sum, p = 65536 high + low, which the accumulator adds
// in halves, so no adder here spans all 27 bits.
module complex_multiplier (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic operand_valid,
    input  logic parts_valid,
    input  logic [12:0] a_i,
    input  logic [12:0] a_q,
    input  logic [12:0] b_i,
    input  logic [12:0] b_q,
    output logic signed [12:0] product_re_high,
    output logic [18:0] product_re_low,
    output logic signed [12:0] product_im_high,
    output logic [18:0] product_im_low
);

    // Sub-products of x y = 16384 hh + 128 (hl + lh) + ll, for the four products aI bI, aQ bQ, aQ bI and aI bQ
    typedef struct packed {
        logic signed [11:0] hh;
        logic signed [12:0] hl;
        logic signed [12:0] lh;
        logic [13:0] ll;
    } parts_t;

    function automatic parts_t split_product(input logic [12:0] x, input logic [12:0] y);
        logic signed [5:0] x_high;
        logic signed [5:0] y_high;
        logic signed [7:0] x_low;
        logic signed [7:0] y_low;
        parts_t parts;
        x_high = x[12:7];
        y_high = y[12:7];
        x_low = {1'b0, x[6:0]};
        y_low = {1'b0, y[6:0]};
        parts.hh = 12'(x_high * y_high);
        parts.hl = 13'(x_high * y_low);
        parts.lh = 13'(x_low * y_high);
        parts.ll = 14'(x_low * y_low);
        return parts;
    endfunction

    parts_t ii;
    parts_t qq;
    parts_t qi;
    parts_t iq;
    logic real_parts_clk;
    logic imaginary_parts_clk;

    // Real parts
    clock_gate u_real_parts_gate (
        .clk(clk),
        .enable(operand_valid || rst),
        .test_enable(scan_en),
        .gated_clk(real_parts_clk)
    );

    always_ff @(posedge real_parts_clk) begin
        ii <= split_product(a_i, b_i);
        qq <= split_product(a_q, b_q);
    end

    // Imaginary parts
    clock_gate u_imaginary_parts_gate (
        .clk(clk),
        .enable(operand_valid || rst),
        .test_enable(scan_en),
        .gated_clk(imaginary_parts_clk)
    );

    always_ff @(posedge imaginary_parts_clk) begin
        qi <= split_product(a_q, b_i);
        iq <= split_product(a_i, b_q);
    end

    // Terms in 27 bits
    // re = aI bI + aQ bQ, im = aQ bI - aI bQ. A subtracted term is inverted here, and its +1 goes into the
    // low sum.
    logic [26:0] re_term [0:7];
    logic [26:0] im_term [0:7];

    function automatic void place_terms(input parts_t parts, input logic invert, output logic [26:0] hh_term,
                                        output logic [26:0] hl_term, output logic [26:0] lh_term,
                                        output logic [26:0] ll_term);
        hh_term = 27'(parts.hh) << 14;
        hl_term = 27'(parts.hl) << 7;
        lh_term = 27'(parts.lh) << 7;
        ll_term = 27'(parts.ll);
        if (invert) begin
            hh_term = ~hh_term;
            hl_term = ~hl_term;
            lh_term = ~lh_term;
            ll_term = ~ll_term;
        end
    endfunction

    always_comb begin
        place_terms(ii, 1'b0, re_term[0], re_term[1], re_term[2], re_term[3]);
        place_terms(qq, 1'b0, re_term[4], re_term[5], re_term[6], re_term[7]);
        place_terms(qi, 1'b0, im_term[0], im_term[1], im_term[2], im_term[3]);
        place_terms(iq, 1'b1, im_term[4], im_term[5], im_term[6], im_term[7]);
    end

    // Sums of the low 16 bits and of the signed high 11 bits of the terms
    logic [18:0] re_low_sum;
    logic [18:0] im_low_sum;
    logic signed [13:0] re_high_sum;
    logic signed [13:0] im_high_sum;

    always_comb begin
        re_low_sum = 19'd0;
        im_low_sum = 19'd4;
        re_high_sum = 14'sd0;
        im_high_sum = 14'sd0;
        for (int term = 0; term < 8; term++) begin
            re_low_sum = re_low_sum + 19'(re_term[term][15:0]);
            im_low_sum = im_low_sum + 19'(im_term[term][15:0]);
            re_high_sum = re_high_sum + 14'(signed'(re_term[term][26:16]));
            im_high_sum = im_high_sum + 14'(signed'(im_term[term][26:16]));
        end
    end

    // Product registers
    logic sums_clk;

    clock_gate u_sums_gate (
        .clk(clk),
        .enable(parts_valid || rst),
        .test_enable(scan_en),
        .gated_clk(sums_clk)
    );

    always_ff @(posedge sums_clk) begin
        product_re_low <= re_low_sum;
        product_im_low <= im_low_sum;
        product_re_high <= 13'(re_high_sum);
        product_im_high <= 13'(im_high_sum);
    end

endmodule
