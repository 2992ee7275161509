// ECO (b) as new logic beside the base netlist, one module for each place where it lands

// The 17th high-part bit of the covariance row sums
// The base keeps bits 15:0 of the high part. We add bit 16, its register in the head and in the seven
// shift entries, and the row select in front of the adder and the write. head_clear is the base's
// write_go || clear_go, and every other input is a base net of the same name.
module eco_b_accumulators (
    input  logic accumulator_clk,
    input  logic head_clear,
    input  logic last_row,
    input  logic [6:0] insert_at,
    input  logic [35:0] base_re,
    input  logic [35:0] base_im,
    input  logic signed [12:0] product_re_high,
    input  logic signed [12:0] product_im_high,
    input  logic [15:0] high_re,
    input  logic [15:0] high_im,
    output logic sum_re_top,
    output logic sum_im_top
);

    logic head_re_top;
    logic head_im_top;
    logic [6:0] entry_re_top;
    logic [6:0] entry_im_top;

    // Bit 16 of {top, base[31:16]} + 17'(product_high) + base[35:32]
    // The carry into bit 15 is 0, 1 or 2. It is odd when bit 15 of the base's sum differs from the XOR of
    // the addends' bits 15, and when even it is 2 only if both bits 14 are set, because the product is
    // sign-extended above bit 12 and the carry field is at most 15. So the carry into bit 16 comes from
    // bits 15 and 14 alone, with no second carry chain.
    function automatic logic top_bit(input logic top, input logic [35:0] base, input logic sign,
                                     input logic [15:0] high);
        logic odd;
        logic carry;
        odd = base[31] ^ sign ^ high[15];
        carry = odd ? base[31] | sign : sign & (base[31] ^ base[30]);
        return top ^ sign ^ carry;
    endfunction

    assign sum_re_top = last_row ? head_re_top : entry_re_top[0];
    assign sum_im_top = last_row ? head_im_top : entry_im_top[0];

    always_ff @(posedge accumulator_clk) begin
        if (head_clear) begin
            head_re_top <= 1'b0;
            head_im_top <= 1'b0;
        end else begin
            head_re_top <= top_bit(sum_re_top, base_re, product_re_high[12], high_re);
            head_im_top <= top_bit(sum_im_top, base_im, product_im_high[12], high_im);
        end
        for (int entry = 0; entry < 6; entry++) begin
            entry_re_top[entry] <= insert_at[entry] ? head_re_top : entry_re_top[entry + 1];
            entry_im_top[entry] <= insert_at[entry] ? head_im_top : entry_im_top[entry + 1];
        end
        entry_re_top[6] <= head_re_top;
        entry_im_top[6] <= head_im_top;
    end

endmodule

// Saturation of the covariance entries on their way to the write data registers
// The base's entry is the sum with its carry field added, cut to 32 bits. Its bits 30:0 are the value
// in range, bit 19 is bit 3 of the 4-bit add, and bit 20 against the sum's bit 20 gives that add's
// carry out, so only the wide AND and NOR of bits 30:20, the flags and the select are new. The outputs
// replace the write data of cov.
module eco_b_covariance_write (
    input  logic sum_re_top,
    input  logic sum_im_top,
    input  logic [35:0] base_re,
    input  logic [35:0] base_im,
    input  logic [31:0] entry_re,
    input  logic [31:0] entry_im,
    output logic [31:0] saturated_re,
    output logic [31:0] saturated_im
);

    function automatic logic [31:0] saturated_entry(input logic top, input logic [35:0] sum,
                                                    input logic [31:0] entry);
        logic high;
        logic carry;
        logic [1:0] sign;
        logic ones;
        logic zeros;
        logic through;
        logic cleared;
        logic positive;
        logic negative;

        // Bit 16 of the high part takes the carry out of bits 31:16
        high = top ^ (sum[31] & ~entry[31]);
        carry = sum[20] ^ entry[20];

        sign = {top, sum[31]};
        ones = &sum[30:20];
        zeros = ~|sum[30:20];
        through = carry && ones;
        cleared = (carry ? ones : zeros) && !entry[19];
        positive = through ? sign == 2'b00 || (sign == 2'b01 && !entry[19])
                           : sign == 2'b01 || (sign == 2'b10 && cleared);
        negative = through ? sign == 2'b01 && entry[19] : sign == 2'b10 && !cleared;
        return ({32{!(positive || negative)}} & {high, entry[30:0]}) | {negative, {31{positive}}};
    endfunction

    assign saturated_re = saturated_entry(sum_re_top, base_re, entry_re);
    assign saturated_im = saturated_entry(sum_im_top, base_im, entry_im);

endmodule

// Limit flag of a covariance beat on offer
module eco_b_egress (
    input  logic m_res_tvalid,
    input  logic [1:0] m_res_tuser,
    input  logic [63:0] m_res_tdata,
    output logic covariance_limit
);

    function automatic logic at_limit(input logic [31:0] part);
        return part == 32'h7FFF_FFFF || part == 32'h8000_0000;
    endfunction

    assign covariance_limit = m_res_tvalid && m_res_tuser == 2'd3
                              && (at_limit(m_res_tdata[31:0]) || at_limit(m_res_tdata[63:32]));

endmodule

// COV_SAT in the sequencer, beside FRAME_ERR
module eco_b_sequencer_status (
    input  logic clk,
    input  logic rst,
    input  logic axi_edge,
    input  logic covariance_limit,
    input  logic saturated_clear,
    output logic saturated
);

    logic limit_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            limit_seen <= 1'b0;
            saturated <= 1'b0;
        end else begin
            limit_seen <= covariance_limit;
            if (limit_seen) begin
                saturated <= 1'b1;
            end else if (saturated_clear && !axi_edge) begin
                saturated <= 1'b0;
            end
        end
    end

endmodule

// COV_SAT clear strobe and read-back in the register file
// status_read is the base's decode of the STATUS word, and read_saturated takes the place of
// read_value[2], which the base leaves at 0 for that word.
module eco_b_registers (
    input  logic clk,
    input  logic rst,
    input  logic write_status,
    input  logic [3:0] write_strobe,
    input  logic [31:0] write_data,
    input  logic status_read,
    input  logic status_saturated,
    input  logic [31:0] read_value,
    output logic saturated_clear,
    output logic read_saturated
);

    always_ff @(posedge clk) begin
        if (rst) begin
            saturated_clear <= 1'b0;
        end else begin
            saturated_clear <= write_status & write_strobe[0] & write_data[2];
        end
    end

    assign read_saturated = read_value[2] | (status_read & status_saturated);

endmodule
