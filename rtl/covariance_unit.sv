// The covariance unit accumulates the 36 entries R[a][b] = sum e_a conj(e_b), a <= b, row by row. For each
// chip of row a it sends one read command to the slices, latches the eight residuals three edges after their
// address registers load, and runs 8 - a multiply-accumulates, one a cycle, for columns a to 7. Commands of
// row a are 8 - a cycles apart, so a single latch is reloaded exactly as the last select of the previous chip
// takes it. The row sums circulate through a head register and a shift register, and at the end of the row
// they are written to the covariance SRAM, from which the send pass reads the entries out.
module covariance_unit (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic v_start,
    output logic v_done,
    output logic v_command,
    output logic [6:0] v_chip,
    input  logic [8*13-1:0] v_residual_i,
    input  logic [8*13-1:0] v_residual_q,
    output logic v_accumulate,
    input  logic send_start,
    output logic send_done,
    input  logic result_credit,
    output logic result_issue,
    output logic result_valid,
    output logic [63:0] result_data,
    output logic [1:0] result_user,
    output logic result_last
);

    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_CLEAR = 3'd1;
    localparam logic [2:0] STATE_ISSUE = 3'd2;
    localparam logic [2:0] STATE_DRAIN = 3'd3;
    localparam logic [2:0] STATE_WRITE = 3'd4;

    logic [2:0] state;
    logic [2:0] row;
    logic [6:0] chip;
    logic [2:0] gap;
    logic [2:0] clear_count;
    logic [2:0] write_column;
    logic [2:0] write_step;
    logic [5:0] row_base;
    logic [5:0] write_address;
    logic row_end;
    logic write_go;
    logic clear_go;

    assign write_go = state == STATE_WRITE;
    assign clear_go = state == STATE_CLEAR;
    assign write_address = row_base + {3'd0, write_column - row};

    // Row sequence
    // V starts by clearing the row sums, and each row's writes clear them again for the next row.
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            row <= 3'd0;
            chip <= 7'd0;
            gap <= 3'd0;
            clear_count <= 3'd0;
            write_column <= 3'd0;
            write_step <= 3'd0;
            row_base <= 6'd0;
            v_command <= 1'b0;
            v_chip <= 7'd0;
            v_done <= 1'b0;
        end else begin
            v_command <= 1'b0;
            v_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (v_start) begin
                        state <= STATE_CLEAR;
                        row <= 3'd0;
                        chip <= 7'd0;
                        gap <= 3'd0;
                        clear_count <= 3'd0;
                        row_base <= 6'd0;
                    end
                end
                STATE_CLEAR: begin
                    clear_count <= clear_count + 3'd1;
                    if (clear_count == 3'd7) begin
                        state <= STATE_ISSUE;
                    end
                end
                STATE_ISSUE: begin
                    if (gap == 3'd0) begin
                        v_command <= 1'b1;
                        v_chip <= chip;
                        chip <= chip + 7'd1;
                        gap <= 3'd7 - row;
                        if (chip == 7'd127) begin
                            state <= STATE_DRAIN;
                        end
                    end else begin
                        gap <= gap - 3'd1;
                    end
                end
                STATE_DRAIN: begin
                    if (row_end) begin
                        state <= STATE_WRITE;
                        write_column <= row;
                        write_step <= 3'd0;
                    end
                end
                default: begin
                    write_step <= write_step + 3'd1;
                    write_column <= write_column + 3'd1;
                    if (write_step == 3'd7 - row) begin
                        row_base <= row_base + {2'd0, 4'd8 - {1'b0, row}};
                        if (row == 3'd7) begin
                            state <= STATE_IDLE;
                            v_done <= 1'b1;
                        end else begin
                            state <= STATE_ISSUE;
                            row <= row + 3'd1;
                            chip <= 7'd0;
                            gap <= 3'd0;
                        end
                    end
                end
            endcase
        end
    end

    // Command to latch
    // The slices register the command at the end of its cycle and load their address registers one edge
    // later (edge 0), so the residuals are at the latch on the fourth edge after the command cycle.
    logic [3:0] command_delay;
    logic [3:0] command_last;
    logic latch_load;

    always_ff @(posedge clk) begin
        if (rst) begin
            command_delay <= 4'd0;
        end else begin
            command_delay <= {command_delay[2:0], v_command};
        end
    end

    always_ff @(posedge clk) begin
        command_last <= {command_last[2:0], v_chip == 7'd127};
    end

    assign latch_load = command_delay[3];

    // Residual latch
    // The latch loads the residuals straight from the transport, so edge 3 ends in no logic. The
    // operands are picked at edge 4 by one-hot selects that come from registers: a by the row, which
    // only changes between rows, and b by a column select that moves up one antenna per cycle. The
    // gate alone enables the latch, so it also loads during reset, when its contents do not matter.
    logic latch_clk;
    logic [12:0] latch_i [0:7];
    logic [12:0] latch_q [0:7];
    logic [7:0] row_one_hot;
    logic [7:0] column_one_hot;
    logic [12:0] operand_a_i;
    logic [12:0] operand_a_q;
    logic [12:0] operand_b_i;
    logic [12:0] operand_b_q;
    logic select_valid;
    logic [2:0] select_count;
    logic select_final;
    logic select_last;

    clock_gate u_latch_gate (
        .clk(clk),
        .enable(latch_load || rst),
        .test_enable(scan_en),
        .gated_clk(latch_clk)
    );

    always_ff @(posedge latch_clk) begin
        for (int antenna = 0; antenna < 8; antenna++) begin
            latch_i[antenna] <= v_residual_i[13*antenna +: 13];
            latch_q[antenna] <= v_residual_q[13*antenna +: 13];
        end
    end

    always_ff @(posedge clk) begin
        row_one_hot <= 8'd1 << row;
    end

    always_comb begin
        operand_a_i = 13'd0;
        operand_a_q = 13'd0;
        operand_b_i = 13'd0;
        operand_b_q = 13'd0;
        for (int antenna = 0; antenna < 8; antenna++) begin
            operand_a_i = operand_a_i | (latch_i[antenna] & {13{row_one_hot[antenna]}});
            operand_a_q = operand_a_q | (latch_q[antenna] & {13{row_one_hot[antenna]}});
            operand_b_i = operand_b_i | (latch_i[antenna] & {13{column_one_hot[antenna]}});
            operand_b_q = operand_b_q | (latch_q[antenna] & {13{column_one_hot[antenna]}});
        end
    end

    // Column count
    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
            select_count <= 3'd0;
            column_one_hot <= 8'd0;
        end else if (latch_load) begin
            select_valid <= 1'b1;
            select_count <= 3'd0;
            column_one_hot <= 8'd1 << row;
        end else if (select_valid) begin
            select_count <= select_count + 3'd1;
            column_one_hot <= column_one_hot << 1;
            if (select_final) begin
                select_valid <= 1'b0;
            end
        end
    end

    assign select_final = select_count == 3'd7 - row;

    always_ff @(posedge clk) begin
        if (latch_load) begin
            select_last <= command_last[3];
        end
    end

    // Multiplier
    logic signed [12:0] product_re_high;
    logic [18:0] product_re_low;
    logic signed [12:0] product_im_high;
    logic [18:0] product_im_low;
    logic [1:0] product_valid;
    logic [1:0] product_final;
    logic [1:0] product_last;

    complex_multiplier u_multiplier (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .operand_valid(select_valid),
        .parts_valid(product_valid[0]),
        .a_i(operand_a_i),
        .a_q(operand_a_q),
        .b_i(operand_b_i),
        .b_q(operand_b_q),
        .product_re_high(product_re_high),
        .product_re_low(product_re_low),
        .product_im_high(product_im_high),
        .product_im_low(product_im_low)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            product_valid <= 2'b00;
        end else begin
            product_valid <= {product_valid[0], select_valid};
        end
    end

    always_ff @(posedge clk) begin
        product_final <= {product_final[0], select_final};
        product_last <= {product_last[0], select_last};
    end

    assign v_accumulate = product_valid[1];
    assign row_end = product_valid[1] && product_last[1] && product_final[1];

    // Row sums
    // The adder writes a head register, and the head moves into a shift register of seven entries at
    // entry 6 - a. The head and entries 0 to 6 - a then hold row a's 8 - a sums in column order, with
    // the coming column at entry 0, and the writes take them in that order. Row 7 has one column, whose
    // sum stays in the head. The writes and the clear put zeros in. A sum is {carry, high half, low
    // half}, and the carry out of the low half (0 to 8) goes into the high half with the next
    // accumulate of that sum, and with the write. The low half's upper bits are formed for both
    // carries out of its lower nine.
    logic accumulator_clk;
    logic [35:0] accumulator_head_re;
    logic [35:0] accumulator_head_im;
    logic [35:0] accumulator_re [0:6];
    logic [35:0] accumulator_im [0:6];
    logic [6:0] insert_at;
    logic last_row;
    logic [35:0] base_re;
    logic [35:0] base_im;
    logic [19:0] low_re;
    logic [19:0] low_im;
    logic [15:0] high_re;
    logic [15:0] high_im;
    logic [31:0] entry_re;
    logic [31:0] entry_im;

    // Low half of a sum, with carry select at bit 9
    function automatic logic [19:0] low_sum(input logic [15:0] base, input logic [18:0] addend);
        logic [9:0] lower;
        logic [10:0] upper;
        logic [10:0] upper_carry;
        lower = {1'b0, base[8:0]} + {1'b0, addend[8:0]};
        upper = {4'd0, base[15:9]} + {1'b0, addend[18:9]};
        upper_carry = {4'd0, base[15:9]} + {1'b0, addend[18:9]} + 11'd1;
        return {lower[9] ? upper_carry : upper, lower[8:0]};
    endfunction

    clock_gate u_accumulator_gate (
        .clk(clk),
        .enable(product_valid[1] || write_go || clear_go || rst),
        .test_enable(scan_en),
        .gated_clk(accumulator_clk)
    );

    // Entry k takes the head for k >= 6 - a, and the entry above it otherwise
    always_ff @(posedge clk) begin
        last_row <= (row == 3'd7);
        for (int entry = 0; entry < 7; entry++) begin
            insert_at[entry] <= (3'(entry) >= 3'd6 - row);
        end
    end

    assign base_re = last_row ? accumulator_head_re : accumulator_re[0];
    assign base_im = last_row ? accumulator_head_im : accumulator_im[0];
    assign low_re = low_sum(base_re[15:0], product_re_low);
    assign low_im = low_sum(base_im[15:0], product_im_low);
    assign high_re = base_re[31:16] + 16'(product_re_high) + {12'd0, base_re[35:32]};
    assign high_im = base_im[31:16] + 16'(product_im_high) + {12'd0, base_im[35:32]};

    always_ff @(posedge accumulator_clk) begin
        if (write_go || clear_go) begin
            accumulator_head_re <= 36'd0;
            accumulator_head_im <= 36'd0;
        end else begin
            accumulator_head_re <= {low_re[19:16], high_re, low_re[15:0]};
            accumulator_head_im <= {low_im[19:16], high_im, low_im[15:0]};
        end
        for (int entry = 0; entry < 6; entry++) begin
            if (insert_at[entry]) begin
                accumulator_re[entry] <= accumulator_head_re;
                accumulator_im[entry] <= accumulator_head_im;
            end else begin
                accumulator_re[entry] <= accumulator_re[entry + 1];
                accumulator_im[entry] <= accumulator_im[entry + 1];
            end
        end
        accumulator_re[6] <= accumulator_head_re;
        accumulator_im[6] <= accumulator_head_im;
    end

    // The sum being written, with its last carry in
    assign entry_re = {base_re[31:16] + {12'd0, base_re[35:32]}, base_re[15:0]};
    assign entry_im = {base_im[31:16] + {12'd0, base_im[35:32]}, base_im[15:0]};

    // Send sequence
    logic send_issuing;
    logic [5:0] send_entry;
    logic send_go;
    logic [1:0] send_flight;
    logic [1:0] send_flight_last;

    assign send_go = send_issuing && result_credit;
    assign result_issue = send_go;
    assign result_user = 2'd3;

    always_ff @(posedge clk) begin
        if (rst) begin
            send_issuing <= 1'b0;
            send_entry <= 6'd0;
            send_flight <= 2'd0;
            send_flight_last <= 2'd0;
            result_valid <= 1'b0;
            result_last <= 1'b0;
            send_done <= 1'b0;
        end else begin
            if (send_start) begin
                send_issuing <= 1'b1;
                send_entry <= 6'd0;
            end else if (send_go) begin
                send_entry <= send_entry + 6'd1;
                if (send_entry == 6'd35) begin
                    send_issuing <= 1'b0;
                end
            end
            send_flight <= {send_flight[0], send_go};
            send_flight_last <= {send_flight_last[0], send_go && send_entry == 6'd35};
            result_valid <= send_flight[1];
            result_last <= send_flight_last[1];
            send_done <= send_flight_last[1];
        end
    end

    // Covariance SRAM
    // The entries leave straight from the capture register of the macro, which holds them until the next read.
    sram_64x64 u_cov (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .enable(write_go || send_go),
        .write(write_go),
        .address(write_go ? write_address : send_entry),
        .write_data({entry_im, entry_re}),
        .read_data(result_data)
    );

    // Interlock checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            if (latch_load) begin
                assert (!select_valid || select_final)
                else $error("covariance_unit: latch reloaded before the last select of the previous chip");
            end
            if (v_start) begin
                assert (state == STATE_IDLE && !send_issuing)
                else $error("covariance_unit: V started while V or send is running");
            end
            if (send_start) begin
                assert (state == STATE_IDLE && !send_issuing)
                else $error("covariance_unit: send started while V or send is running");
            end
        end
    end

endmodule
