// Residual slice of one antenna pair, with midamble SRAMs 2k and 2k+1 and reconstruction SRAM k.
// The slice owns the three SRAM ports. A covariance read takes all three at once, a pass read
// takes what is left, and the ingress writes its buffered beats when a port is free. The pass
// stream (chips 0 to 127, G times over) leaves westward as e = sat13(r - y) with y = 0 in pass 1,
// and a covariance read returns both antennas' residuals combinationally at the latch edge. The pass
// stream registers its operands first and subtracts a cycle later, so that only the covariance path
// goes from the capture registers through a subtractor in one cycle.
module residual_slice #(
    parameter int INDEX = 0,
    parameter int LANES = 32,
    parameter int BUFFER_DEPTH = 4
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,

    input  logic command_valid_in,
    input  logic [2:0] command_antenna_in,
    input  logic command_pass_in,
    input  logic slot_half_in,
    output logic command_valid_out,
    output logic [2:0] command_antenna_out,
    output logic command_pass_out,
    output logic slot_half_out,

    input  logic beat_valid_in,
    input  logic [2:0] beat_antenna_in,
    input  logic [6:0] beat_chip_in,
    input  logic beat_half_in,
    input  logic [23:0] beat_data_in,
    output logic beat_valid_out,
    output logic [2:0] beat_antenna_out,
    output logic [6:0] beat_chip_out,
    output logic beat_half_out,
    output logic [23:0] beat_data_out,

    input  logic [7:0] credit_in,
    output logic [7:0] credit_out,

    input  logic recon_valid_in,
    input  logic [2:0] recon_antenna_in,
    input  logic [6:0] recon_index_in,
    input  logic [15:0] recon_i_in,
    input  logic [15:0] recon_q_in,
    output logic recon_valid_out,
    output logic [2:0] recon_antenna_out,
    output logic [6:0] recon_index_out,
    output logic [15:0] recon_i_out,
    output logic [15:0] recon_q_out,

    input  logic p_valid_in,
    input  logic [2:0] p_antenna_in,
    input  logic p_pass_in,
    input  logic [12:0] p_i_in,
    input  logic [12:0] p_q_in,
    output logic p_valid_out,
    output logic [2:0] p_antenna_out,
    output logic p_pass_out,
    output logic [12:0] p_i_out,
    output logic [12:0] p_q_out,

    input  logic v_command,
    input  logic [6:0] v_chip,
    output logic [12:0] v_even_i,
    output logic [12:0] v_even_q,
    output logic [12:0] v_odd_i,
    output logic [12:0] v_odd_q,
    output logic v_read_issue
);

    localparam int GROUPS = (128 + LANES - 1) / LANES;
    localparam logic [1:0] PAIR = 2'(INDEX);

    logic slice_clk;
    logic slice_active;

    logic command_valid_q;
    logic [2:0] command_antenna_q;
    logic command_pass_q;
    logic slot_half_q;
    logic beat_valid_q;
    logic recon_valid_q;
    logic p_valid_q;
    logic [7:0] credit_q;
    logic [7:0] credit_next;

    logic command_mine;
    logic beat_even;
    logic beat_odd;
    logic recon_mine;

    // Pass stream state
    logic p_active;
    logic p_parity;
    logic p_second;
    logic [6:0] p_chip;
    logic [2:0] p_group;
    logic p_grant;
    logic [5:1] p_stage_valid;
    logic [5:1] p_stage_parity;
    logic [5:1] p_stage_second;
    logic [13:0] p_sample_i;
    logic [13:0] p_sample_q;
    logic [15:0] p_recon_i;
    logic [15:0] p_recon_q;
    logic [12:0] p_residual_i;
    logic [12:0] p_residual_q;

    // Covariance read
    logic v_command_q;
    logic [6:0] v_chip_q;

    // Buffers and SRAM ports
    logic even_buffer_valid;
    logic [7:0] even_buffer_address;
    logic [31:0] even_buffer_word;
    logic odd_buffer_valid;
    logic [7:0] odd_buffer_address;
    logic [31:0] odd_buffer_word;
    logic even_write_grant;
    logic odd_write_grant;

    logic rx_even_enable;
    logic rx_even_write;
    logic [7:0] rx_even_address;
    logic [31:0] rx_even_read;
    logic rx_odd_enable;
    logic rx_odd_write;
    logic [7:0] rx_odd_address;
    logic [31:0] rx_odd_read;
    logic recon_enable;
    logic recon_write;
    logic [7:0] recon_address;
    logic [63:0] recon_read;

    logic [1:0] access_trail;

    logic [7:0] v_address;
    logic [7:0] p_address;
    logic [7:0] recon_write_address;
    logic [63:0] recon_write_word;
    logic [1:0] recon_write_halves;

    logic [12:0] e_i;
    logic [12:0] e_q;

    // sat13(r - y) for a 12-bit sample r. A reconstruction beyond 6143 or below -6144 always
    // saturates, and any other one leaves a difference that fits 14 bits, so we subtract in
    // 14 bits. The covariance path also carries the transport to the latch in this cycle, so the
    // subtract is written as a parallel-prefix carry network (r + ~y + 1), four levels deep instead
    // of a chain of fourteen.
    function automatic logic [12:0] residual(input logic [15:0] r, input logic [15:0] y);
        logic y_above;
        logic y_below;
        logic [13:0] generate_bits;
        logic [13:0] propagate_bits;
        logic [13:0] group_generate;
        logic [13:0] group_propagate;
        logic [13:0] next_generate;
        logic [13:0] next_propagate;
        logic [13:0] carry;
        logic [13:0] difference;
        y_above = ~y[15] & (y[14] | y[13] | (y[12] & y[11]));
        y_below = y[15] & ~(y[14] & y[13] & (y[12] | y[11]));
        generate_bits = r[13:0] & ~y[13:0];
        propagate_bits = r[13:0] ^ ~y[13:0];
        group_generate = generate_bits;
        group_propagate = propagate_bits;
        for (int span = 1; span < 14; span = span * 2) begin
            next_generate = group_generate;
            next_propagate = group_propagate;
            for (int bit_index = span; bit_index < 14; bit_index++) begin
                next_generate[bit_index] = group_generate[bit_index]
                                         | (group_propagate[bit_index] & group_generate[bit_index - span]);
                next_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - span];
            end
            group_generate = next_generate;
            group_propagate = next_propagate;
        end
        carry[0] = 1'b1;
        for (int bit_index = 0; bit_index < 13; bit_index++) begin
            carry[bit_index + 1] = group_generate[bit_index] | group_propagate[bit_index];
        end
        difference = propagate_bits ^ carry;
        if (y_above) begin
            return 13'h1000;
        end
        if (y_below) begin
            return 13'h0FFF;
        end
        if (difference[13] != difference[12]) begin
            return difference[13] ? 13'h1000 : 13'h0FFF;
        end
        return difference[12:0];
    endfunction

    // Slice clock runs while anything moves through the slice
    assign slice_active = command_valid_in | command_valid_q | beat_valid_in | recon_valid_in | p_valid_in
                        | (|p_stage_valid[5:3]) | v_command | v_command_q | p_active
                        | even_buffer_valid | odd_buffer_valid | recon_valid_q
                        | (|access_trail);

    clock_gate u_gate (
        .clk(clk),
        .enable(slice_active | rst),
        .test_enable(scan_en),
        .gated_clk(slice_clk)
    );

    // Chain valids and levels
    always_ff @(posedge clk) begin
        if (rst) begin
            command_valid_q <= 1'b0;
            slot_half_q <= 1'b0;
            beat_valid_q <= 1'b0;
            recon_valid_q <= 1'b0;
            p_valid_q <= 1'b0;
            v_command_q <= 1'b0;
        end else begin
            command_valid_q <= command_valid_in;
            slot_half_q <= slot_half_in;
            beat_valid_q <= beat_valid_in;
            recon_valid_q <= recon_valid_in;
            p_valid_q <= p_stage_valid[5] | p_valid_in;
            v_command_q <= v_command;
        end
    end

    // Chain data
    always_ff @(posedge slice_clk) begin
        command_antenna_q <= command_antenna_in;
        command_pass_q <= command_pass_in;
        beat_antenna_out <= beat_antenna_in;
        beat_chip_out <= beat_chip_in;
        beat_half_out <= beat_half_in;
        beat_data_out <= beat_data_in;
        recon_antenna_out <= recon_antenna_in;
        recon_index_out <= recon_index_in;
        recon_i_out <= recon_i_in;
        recon_q_out <= recon_q_in;
        v_chip_q <= v_chip;
        if (p_stage_valid[5]) begin
            p_antenna_out <= {PAIR, p_stage_parity[5]};
            p_pass_out <= p_stage_second[5];
            p_i_out <= p_residual_i;
            p_q_out <= p_residual_q;
        end else begin
            p_antenna_out <= p_antenna_in;
            p_pass_out <= p_pass_in;
            p_i_out <= p_i_in;
            p_q_out <= p_q_in;
        end
    end

    // Credits of this pair join the westward return, which carries no bits of the slices to the west
    always_comb begin
        credit_next = credit_in;
        credit_next[2 * INDEX] = even_write_grant;
        credit_next[2 * INDEX + 1] = odd_write_grant;
    end

    for (genvar position = 0; position < 8; position++) begin : g_credit
        if (position < 2 * INDEX) begin : g_west
            assign credit_q[position] = 1'b0;
        end else begin : g_here
            always_ff @(posedge clk) begin
                if (rst) begin
                    credit_q[position] <= 1'b0;
                end else begin
                    credit_q[position] <= credit_next[position];
                end
            end
        end
    end

    assign command_valid_out = command_valid_q;
    assign command_antenna_out = command_antenna_q;
    assign command_pass_out = command_pass_q;
    assign slot_half_out = slot_half_q;
    assign beat_valid_out = beat_valid_q;
    assign recon_valid_out = recon_valid_q;
    assign p_valid_out = p_valid_q;
    assign credit_out = credit_q;

    assign command_mine = command_valid_q & (command_antenna_q[2:1] == PAIR);
    assign beat_even = beat_valid_in & (beat_antenna_in == {PAIR, 1'b0});
    assign beat_odd = beat_valid_in & (beat_antenna_in == {PAIR, 1'b1});
    assign recon_mine = recon_valid_q & (recon_antenna_out[2:1] == PAIR);

    // Pass stream counter, advancing only when the read wins its ports
    assign p_grant = p_active & ~v_command_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            p_active <= 1'b0;
            p_chip <= 7'd0;
            p_group <= 3'd0;
            p_stage_valid <= 5'b00000;
        end else begin
            if (command_mine) begin
                p_active <= 1'b1;
                p_chip <= 7'd0;
                p_group <= 3'd0;
            end else if (p_grant) begin
                p_chip <= p_chip + 7'd1;
                if (p_chip == 7'd127) begin
                    if (p_group == 3'(GROUPS - 1)) begin
                        p_active <= 1'b0;
                    end
                    p_group <= p_group + 3'd1;
                end
            end
            p_stage_valid <= {p_stage_valid[4:1], p_grant};
        end
    end

    always_ff @(posedge slice_clk) begin
        if (command_mine) begin
            p_parity <= command_antenna_q[0];
            p_second <= command_pass_q;
        end
        p_stage_parity <= {p_stage_parity[4:1], p_parity};
        p_stage_second <= {p_stage_second[4:1], p_second};
        p_residual_i <= e_i;
        p_residual_q <= e_q;
    end

    assign v_address = {slot_half_q, v_chip_q};
    assign p_address = {slot_half_q, p_chip};

    // Midamble SRAMs
    write_buffer #(
        .DEPTH(BUFFER_DEPTH)
    ) u_even_buffer (
        .clk(clk),
        .storage_clk(slice_clk),
        .rst(rst),
        .push(beat_even),
        .push_half(beat_half_in),
        .push_chip(beat_chip_in),
        .push_data(beat_data_in),
        .pop(even_write_grant),
        .valid(even_buffer_valid),
        .address(even_buffer_address),
        .word(even_buffer_word)
    );

    write_buffer #(
        .DEPTH(BUFFER_DEPTH)
    ) u_odd_buffer (
        .clk(clk),
        .storage_clk(slice_clk),
        .rst(rst),
        .push(beat_odd),
        .push_half(beat_half_in),
        .push_chip(beat_chip_in),
        .push_data(beat_data_in),
        .pop(odd_write_grant),
        .valid(odd_buffer_valid),
        .address(odd_buffer_address),
        .word(odd_buffer_word)
    );

    sram_port_arbiter u_rx_even_port (
        .v_request(v_command_q),
        .v_address(v_address),
        .p_request(p_active & ~p_parity),
        .p_address(p_address),
        .w_request(even_buffer_valid),
        .w_address(even_buffer_address),
        .w_grant(even_write_grant),
        .enable(rx_even_enable),
        .write(rx_even_write),
        .address(rx_even_address)
    );

    sram_port_arbiter u_rx_odd_port (
        .v_request(v_command_q),
        .v_address(v_address),
        .p_request(p_active & p_parity),
        .p_address(p_address),
        .w_request(odd_buffer_valid),
        .w_address(odd_buffer_address),
        .w_grant(odd_write_grant),
        .enable(rx_odd_enable),
        .write(rx_odd_write),
        .address(rx_odd_address)
    );

    sram_256x32 u_rx_even (
        .clk(slice_clk),
        .rst(rst),
        .enable(rx_even_enable),
        .write(rx_even_write),
        .address(rx_even_address),
        .write_data(even_buffer_word),
        .read_data(rx_even_read)
    );

    sram_256x32 u_rx_odd (
        .clk(slice_clk),
        .rst(rst),
        .enable(rx_odd_enable),
        .write(rx_odd_write),
        .address(rx_odd_address),
        .write_data(odd_buffer_word),
        .read_data(rx_odd_read)
    );

    // Reconstruction SRAM, written a half word at a time
    assign recon_write_address = {slot_half_q, recon_index_out};
    assign recon_write_word = {recon_q_out, recon_i_out, recon_q_out, recon_i_out};
    assign recon_write_halves = recon_antenna_out[0] ? 2'b10 : 2'b01;

    sram_port_arbiter u_recon_port (
        .v_request(v_command_q),
        .v_address(v_address),
        .p_request(p_active & p_second),
        .p_address(p_address),
        .w_request(recon_mine),
        .w_address(recon_write_address),
        .w_grant(),
        .enable(recon_enable),
        .write(recon_write),
        .address(recon_address)
    );

    sram_256x64 u_recon (
        .clk(slice_clk),
        .rst(rst),
        .scan_en(scan_en),
        .enable(recon_enable),
        .write(recon_write),
        .address(recon_address),
        .write_data(recon_write_word),
        .write_halves(recon_write_halves),
        .read_data(recon_read)
    );

    // Keeps the slice clock running until read data is captured
    always_ff @(posedge clk) begin
        if (rst) begin
            access_trail <= 2'b00;
        end else begin
            access_trail <= {access_trail[0], rx_even_enable | rx_odd_enable | recon_enable};
        end
    end

    // Covariance residuals, taken by the latch on the third edge after the address loads
    assign v_even_i = residual(rx_even_read[15:0], recon_read[15:0]);
    assign v_even_q = residual(rx_even_read[31:16], recon_read[31:16]);
    assign v_odd_i = residual(rx_odd_read[15:0], recon_read[47:32]);
    assign v_odd_q = residual(rx_odd_read[31:16], recon_read[63:48]);
    assign v_read_issue = v_command_q;

    // Pass operands, taken from the capture registers of the antenna in the pass
    always_ff @(posedge slice_clk) begin
        if (p_stage_parity[3]) begin
            p_sample_i <= rx_odd_read[13:0];
            p_sample_q <= rx_odd_read[29:16];
            p_recon_i <= recon_read[47:32];
            p_recon_q <= recon_read[63:48];
        end else begin
            p_sample_i <= rx_even_read[13:0];
            p_sample_q <= rx_even_read[29:16];
            p_recon_i <= recon_read[15:0];
            p_recon_q <= recon_read[31:16];
        end
    end

    // Pass residual, registered before it joins the westward stream. In pass 1 the sample itself is
    // the residual, since 12 bits never saturate.
    always_comb begin
        if (p_stage_second[4]) begin
            e_i = residual({2'b00, p_sample_i}, p_recon_i);
            e_q = residual({2'b00, p_sample_q}, p_recon_q);
        end else begin
            e_i = p_sample_i[12:0];
            e_q = p_sample_q[12:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(recon_mine && (v_command_q || (p_active && p_second))))
            else $error("residual_slice %0d: reconstruction write met a read", INDEX);
            assert (!(p_stage_valid[5] && p_valid_in))
            else $error("residual_slice %0d: two pass streams at once", INDEX);
            assert (!(command_mine && p_active))
            else $error("residual_slice %0d: pass command while a pass runs", INDEX);
        end
    end

endmodule
