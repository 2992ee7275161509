// Unit testbench for covariance_unit: four slices modelled at the stated read latency, all 36 entries checked
module covariance_unit_tb;

    localparam int FIFO_DEPTH = 16;
    localparam int RUNS = 5;
    localparam int MODE_RANDOM = 0;
    localparam int MODE_NEGATIVE = 1;
    localparam int MODE_MIXED = 2;
    localparam int MODE_SMALL = 3;
    localparam int RUN_MODE [RUNS] = '{MODE_RANDOM, MODE_NEGATIVE, MODE_MIXED, MODE_RANDOM, MODE_SMALL};
    localparam int RESET_RUN = 3;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;
    logic v_start = 1'b0;
    logic v_done;
    logic v_command;
    logic [6:0] v_chip;
    logic [8*13-1:0] v_residual_i;
    logic [8*13-1:0] v_residual_q;
    logic v_accumulate;
    logic send_start = 1'b0;
    logic send_done;
    logic result_credit = 1'b0;
    logic result_issue;
    logic result_valid;
    logic [63:0] result_data;
    logic [1:0] result_user;
    logic result_last;

    always #5 clk = ~clk;

    covariance_unit dut (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .v_start(v_start),
        .v_done(v_done),
        .v_command(v_command),
        .v_chip(v_chip),
        .v_residual_i(v_residual_i),
        .v_residual_q(v_residual_q),
        .v_accumulate(v_accumulate),
        .send_start(send_start),
        .send_done(send_done),
        .result_credit(result_credit),
        .result_issue(result_issue),
        .result_valid(result_valid),
        .result_data(result_data),
        .result_user(result_user),
        .result_last(result_last)
    );

    int residual_i [8][128];
    int residual_q [8][128];
    logic [63:0] expected [36];
    longint cycle = 0;
    int errors = 0;
    int checked = 0;
    int wrapped = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic make_run(int mode);
        for (int antenna = 0; antenna < 8; antenna++) begin
            for (int chip = 0; chip < 128; chip++) begin
                case (mode)
                    MODE_NEGATIVE: begin
                        residual_i[antenna][chip] = -4096;
                        residual_q[antenna][chip] = -4096;
                    end
                    MODE_MIXED: begin
                        residual_i[antenna][chip] = ($urandom_range(1) == 1) ? -4096 : 4095;
                        residual_q[antenna][chip] = ($urandom_range(1) == 1) ? -4096 : 4095;
                    end
                    MODE_SMALL: begin
                        residual_i[antenna][chip] = int'($urandom_range(6)) - 3;
                        residual_q[antenna][chip] = int'($urandom_range(6)) - 3;
                    end
                    default: begin
                        residual_i[antenna][chip] = int'($urandom_range(8191)) - 4096;
                        residual_q[antenna][chip] = int'($urandom_range(8191)) - 4096;
                    end
                endcase
            end
        end
    endtask

    task automatic compute_golden();
        longint real_part;
        longint imag_part;
        int entry;
        entry = 0;
        for (int a = 0; a < 8; a++) begin
            for (int b = a; b < 8; b++) begin
                real_part = 0;
                imag_part = 0;
                for (int chip = 0; chip < 128; chip++) begin
                    real_part += longint'(residual_i[a][chip]) * residual_i[b][chip]
                               + longint'(residual_q[a][chip]) * residual_q[b][chip];
                    imag_part += longint'(residual_q[a][chip]) * residual_i[b][chip]
                               - longint'(residual_i[a][chip]) * residual_q[b][chip];
                end
                if (real_part != longint'(int'(real_part)) || imag_part != longint'(int'(imag_part))) begin
                    wrapped++;
                end
                expected[entry] = {imag_part[31:0], real_part[31:0]};
                entry++;
            end
        end
    endtask

    // Slices
    // Chip register at the end of the command cycle, address register (edge 0), SRAM (edge 1), capture
    // (edge 2). Outside that one cycle the residual inputs carry noise.
    logic [3:0] slice_valid = 4'd0;
    logic [6:0] slice_chip [4];

    always @(posedge clk) begin
        slice_valid <= {slice_valid[2:0], v_command};
        slice_chip[0] <= v_chip;
        for (int stage = 1; stage < 4; stage++) begin
            slice_chip[stage] <= slice_chip[stage - 1];
        end
    end

    always_comb begin
        for (int antenna = 0; antenna < 8; antenna++) begin
            if (slice_valid[3]) begin
                v_residual_i[13*antenna +: 13] = 13'(residual_i[antenna][slice_chip[3]]);
                v_residual_q[13*antenna +: 13] = 13'(residual_q[antenna][slice_chip[3]]);
            end else begin
                v_residual_i[13*antenna +: 13] = 13'(cycle * 977 + antenna * 131);
                v_residual_q[13*antenna +: 13] = 13'(cycle * 613 + antenna * 59);
            end
        end
    end

    // Fixed latency: every command is followed by an accumulate on the sixth edge after edge 0
    longint command_cycles [$];
    int accumulates = 0;
    int commands = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if (v_command) begin
                command_cycles.push_back(cycle);
                commands++;
            end
            if (v_accumulate) begin
                accumulates++;
            end
            while (command_cycles.size() > 0 && command_cycles[0] + 7 <= cycle) begin
                if (command_cycles[0] + 7 == cycle && !v_accumulate) begin
                    $display("ERROR cycle %0d: no accumulate 7 cycles after the command of cycle %0d", cycle, command_cycles[0]);
                    errors++;
                end
                void'(command_cycles.pop_front());
            end
        end else begin
            command_cycles.delete();
        end
    end

    // Control outputs are known once reset has acted, and quiet while nothing runs
    bit v_running = 1'b0;
    bit send_running = 1'b0;

    always @(posedge clk) begin
        if (!rst && $isunknown({v_done, v_command, v_chip, v_accumulate, send_done, result_issue, result_valid,
                                result_user, result_last})) begin
            $display("ERROR cycle %0d: unknown control output", cycle);
            errors++;
        end
        if (!rst && !v_running && (v_command || v_accumulate || v_done)) begin
            $display("ERROR cycle %0d: V activity while V is idle", cycle);
            errors++;
        end
        if (!rst && !send_running && (result_issue || result_valid || send_done)) begin
            $display("ERROR cycle %0d: send activity while send is idle", cycle);
            errors++;
        end
    end

    // Egress credits and entries
    int fifo_count = 0;
    int in_flight = 0;
    int entry_count = 0;

    always @(posedge clk) begin
        if (rst) begin
            result_credit <= 1'b0;
            fifo_count = 0;
            in_flight = 0;
        end else begin
            if (result_issue) begin
                if (!result_credit) begin
                    $display("ERROR cycle %0d: entry issued without credit", cycle);
                    errors++;
                end
                in_flight++;
            end
            if (result_valid) begin
                if (entry_count >= 36 || result_data !== expected[entry_count] || result_user !== 2'd3
                    || result_last !== (entry_count == 35) || send_done !== (entry_count == 35)) begin
                    $display("ERROR cycle %0d: entry %0d is %h last %0d done %0d, expected %h", cycle, entry_count,
                             result_data, result_last, send_done, expected[entry_count % 36]);
                    errors++;
                end
                checked++;
                entry_count++;
                in_flight--;
                fifo_count++;
            end else if (send_done) begin
                $display("ERROR cycle %0d: send_done without an entry", cycle);
                errors++;
            end
            if (fifo_count > 0 && $urandom_range(2) == 0) begin
                fifo_count--;
            end
            result_credit <= fifo_count + in_flight < FIFO_DEPTH;
        end
    end

    // Runs
    int seed = 1;
    longint started;
    bit finished;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));

        repeat (8) @(negedge clk);
        rst = 1'b0;
        repeat (4) @(negedge clk);

        for (int run = 0; run < RUNS; run++) begin
            make_run(RUN_MODE[run]);
            compute_golden();

            // One run is cut by a reset in the middle of a row and then started again
            if (run == RESET_RUN) begin
                v_running = 1'b1;
                v_start = 1'b1;
                @(negedge clk);
                v_start = 1'b0;
                repeat (1500 + $urandom_range(200)) @(negedge clk);
                rst = 1'b1;
                v_running = 1'b0;
                repeat (3) @(negedge clk);
                rst = 1'b0;
                repeat (2) @(negedge clk);
            end

            started = cycle;
            commands = 0;
            accumulates = 0;
            v_running = 1'b1;
            v_start = 1'b1;
            @(negedge clk);
            v_start = 1'b0;
            finished = 1'b0;
            while (!finished && cycle < started + 10000) begin
                @(negedge clk);
                finished = v_done;
            end
            @(negedge clk);
            v_running = 1'b0;
            if (!finished) begin
                $display("ERROR: run %0d, V did not finish", run);
                errors++;
                break;
            end
            if (commands != 1024 || accumulates != 4608) begin
                $display("ERROR: run %0d took %0d commands and %0d accumulates", run, commands, accumulates);
                errors++;
            end
            $display("run %0d: V took %0d cycles", run, cycle - started);

            repeat ($urandom_range(5)) @(negedge clk);
            entry_count = 0;
            send_running = 1'b1;
            send_start = 1'b1;
            @(negedge clk);
            send_start = 1'b0;
            finished = 1'b0;
            while (!finished && cycle < started + 20000) begin
                @(negedge clk);
                finished = send_done;
            end
            @(negedge clk);
            send_running = 1'b0;
            repeat (4) @(negedge clk);
            if (entry_count != 36) begin
                $display("ERROR: run %0d sent %0d entries", run, entry_count);
                errors++;
            end
        end

        if (wrapped == 0) begin
            $display("ERROR: no entry wrapped");
            errors++;
        end
        $display("covariance_unit: %0d entries checked, %0d of them wrapped, %0d errors", checked, wrapped, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
