// The covariance unit accumulates the 36 entries R[a][b] = sum e_a conj(e_b), a <= b, row by row. For each
// chip of row a it sends one read command to the slices, latches the eight residuals three edges after their
// address registers load, and runs 8 - a multiply-accumulates into the row accumulators, one a cycle. Commands
// of row a are 8 - a cycles apart, so a single latch is reloaded exactly as the last select of the previous
// chip takes it. At the end of each row the accumulators are written to the covariance SRAM, from which the
// send pass reads the entries out.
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

    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_ISSUE = 2'd1;
    localparam logic [1:0] STATE_DRAIN = 2'd2;
    localparam logic [1:0] STATE_WRITE = 2'd3;

    logic [1:0] state;
    logic [2:0] row;
    logic [6:0] chip;
    logic [2:0] gap;
    logic [2:0] write_column;
    logic [5:0] write_entry;
    logic row_end;
    logic write_go;

    assign write_go = state == STATE_WRITE;

    // Row sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            row <= 3'd0;
            chip <= 7'd0;
            gap <= 3'd0;
            write_column <= 3'd0;
            write_entry <= 6'd0;
            v_command <= 1'b0;
            v_chip <= 7'd0;
            v_done <= 1'b0;
        end else begin
            v_command <= 1'b0;
            v_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (v_start) begin
                        state <= STATE_ISSUE;
                        row <= 3'd0;
                        chip <= 7'd0;
                        gap <= 3'd0;
                        write_entry <= 6'd0;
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
                    end
                end
                default: begin
                    write_column <= write_column + 3'd1;
                    write_entry <= write_entry + 6'd1;
                    if (write_column == 3'd7) begin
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
    logic [3:0] command_first;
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
        command_first <= {command_first[2:0], v_chip == 7'd0};
        command_last <= {command_last[2:0], v_chip == 7'd127};
    end

    assign latch_load = command_delay[3];

    // Residual latch
    // The gate alone enables the latch, so it also loads during reset, when its contents do not matter.
    logic latch_clk;
    logic [12:0] latch_i [0:7];
    logic [12:0] latch_q [0:7];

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

    // Operand select
    logic select_valid;
    logic [2:0] select_column;
    logic select_first;
    logic select_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
            select_column <= 3'd0;
        end else if (latch_load) begin
            select_valid <= 1'b1;
            select_column <= row;
        end else if (select_valid) begin
            select_column <= select_column + 3'd1;
            if (select_column == 3'd7) begin
                select_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (latch_load) begin
            select_first <= command_first[3];
            select_last <= command_last[3];
        end
    end

    // Multiplier
    logic [26:0] product_re;
    logic [26:0] product_im;
    logic [1:0] product_valid;
    logic [2:0] product_column [0:1];
    logic [1:0] product_first;
    logic [1:0] product_last;

    complex_multiplier u_multiplier (
        .clk(clk),
        .a_i(latch_i[row]),
        .a_q(latch_q[row]),
        .b_i(latch_i[select_column]),
        .b_q(latch_q[select_column]),
        .product_re(product_re),
        .product_im(product_im)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            product_valid <= 2'b00;
        end else begin
            product_valid <= {product_valid[0], select_valid};
        end
    end

    always_ff @(posedge clk) begin
        product_column[0] <= select_column;
        product_column[1] <= product_column[0];
        product_first <= {product_first[0], select_first};
        product_last <= {product_last[0], select_last};
    end

    assign v_accumulate = product_valid[1];
    assign row_end = product_valid[1] && product_last[1] && product_column[1] == 3'd7;

    // Row accumulators
    // The first chip of a row overwrites its accumulator, which clears the previous row's sum.
    logic accumulator_clk;
    logic [31:0] accumulator_re [0:7];
    logic [31:0] accumulator_im [0:7];

    clock_gate u_accumulator_gate (
        .clk(clk),
        .enable(product_valid[1] || rst),
        .test_enable(scan_en),
        .gated_clk(accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
        if (product_valid[1]) begin
            if (product_first[1]) begin
                accumulator_re[product_column[1]] <= 32'(signed'(product_re));
                accumulator_im[product_column[1]] <= 32'(signed'(product_im));
            end else begin
                accumulator_re[product_column[1]] <= accumulator_re[product_column[1]] + 32'(signed'(product_re));
                accumulator_im[product_column[1]] <= accumulator_im[product_column[1]] + 32'(signed'(product_im));
            end
        end
    end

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
        .enable(write_go || send_go),
        .write(write_go),
        .address(write_go ? write_entry : send_entry),
        .write_data({accumulator_im[write_column], accumulator_re[write_column]}),
        .read_data(result_data)
    );

    // Interlock checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            if (latch_load) begin
                assert (!select_valid || select_column == 3'd7)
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
