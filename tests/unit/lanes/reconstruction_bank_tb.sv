// Unit bench for reconstruction_bank against the reconstruction formula
module reconstruction_bank_tb;

    parameter int LANES = 32;
    localparam int GROUPS = (128 + LANES - 1) / LANES;
    localparam int SLOTS = 4;
    localparam int ANTENNAS = 8;
    localparam int ABORTED_SLOT = 2;

    typedef struct packed {
        logic [2:0] antenna;
        logic [6:0] index;
        logic [15:0] i;
        logic [15:0] q;
    } chip_t;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;
    logic [255:0] code = '0;
    logic code_load = 1'b0;
    logic in_valid = 1'b0;
    logic [2:0] in_antenna = '0;
    logic signed [15:0] in_i = '0;
    logic signed [15:0] in_q = '0;
    logic out_valid;
    logic [2:0] out_antenna;
    logic [6:0] out_index;
    logic [15:0] out_i;
    logic [15:0] out_q;

    chip_t expected [$];
    bit checking = 1'b0;
    int checked = 0;
    int errors = 0;

    always #5 clk = ~clk;

    reconstruction_bank #(
        .LANES(LANES)
    ) dut (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .code(code),
        .code_load(code_load),
        .in_valid(in_valid),
        .in_antenna(in_antenna),
        .in_i(in_i),
        .in_q(in_q),
        .out_valid(out_valid),
        .out_antenna(out_antenna),
        .out_index(out_index),
        .out_i(out_i),
        .out_q(out_q)
    );

    function automatic logic [15:0] sat16(input logic signed [20:0] value);
        if (value > 21'sd32767) begin
            return 16'h7fff;
        end
        if (value < -21'sd32768) begin
            return 16'h8000;
        end
        return 16'(value);
    endfunction

    // y[n] = sat16((sum of g[k] m[(n - k) mod 128]) >>> 3), in 24 bits a part
    function automatic void reconstruct(input int symbols [128], input int tap_i [128], input int tap_q [128],
                                        input logic [2:0] antenna);
        int real_part [4] = '{1, 0, -1, 0};
        int imag_part [4] = '{0, 1, 0, -1};
        for (int n = 0; n < 128; n++) begin
            logic signed [23:0] sum_i = '0;
            logic signed [23:0] sum_q = '0;
            chip_t chip;
            for (int k = 0; k < 128; k++) begin
                int s = symbols[(n - k + 128) % 128];
                sum_i += 24'(tap_i[k] * real_part[s] - tap_q[k] * imag_part[s]);
                sum_q += 24'(tap_i[k] * imag_part[s] + tap_q[k] * real_part[s]);
            end
            chip.antenna = antenna;
            chip.index = 7'(n);
            chip.i = sat16(21'(sum_i >>> 3));
            chip.q = sat16(21'(sum_q >>> 3));
            expected.push_back(chip);
        end
    endfunction

    // Full range, extremes, small values and a sparse channel
    function automatic int tap_value(input int pattern);
        case (pattern)
            0: return int'($urandom_range(65535)) - 32768;
            1: return ($urandom_range(1) == 1) ? 32767 : -32768;
            2: return int'($urandom_range(15)) - 8;
            default: return ($urandom_range(15) == 0) ? int'($urandom_range(65535)) - 32768 : 0;
        endcase
    endfunction

    // Idle cycles carry garbage that the bank must ignore
    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            in_valid = 1'b0;
            code_load = 1'b0;
            code = {8{$urandom()}};
            in_i = 16'($urandom());
            in_q = 16'($urandom());
            in_antenna = 3'($urandom());
        end
    endtask

    task automatic beat(input logic [2:0] antenna, input int value_i, input int value_q);
        @(negedge clk);
        in_valid = 1'b1;
        code_load = 1'b0;
        in_antenna = antenna;
        in_i = 16'(value_i);
        in_q = 16'(value_q);
    endtask

    task automatic reset_bank(input int cycles);
        @(negedge clk);
        in_valid = 1'b0;
        rst = 1'b1;
        repeat (cycles) @(negedge clk);
        rst = 1'b0;
    endtask

    // Every chip must match the next expected one
    always @(posedge clk) begin
        if (checking && out_valid) begin
            chip_t got;
            chip_t want;
            got.antenna = out_antenna;
            got.index = out_index;
            got.i = out_i;
            got.q = out_q;
            if (expected.size() == 0) begin
                errors++;
                if (errors <= 10) $display("ERROR unexpected chip %0d of antenna %0d", got.index, got.antenna);
            end else begin
                want = expected.pop_front();
                checked++;
                if (got !== want) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("ERROR antenna %0d chip %0d: got (%0d, %0d), expected antenna %0d chip %0d (%0d, %0d)",
                                 got.antenna, got.index, $signed(got.i), $signed(got.q),
                                 want.antenna, want.index, $signed(want.i), $signed(want.q));
                    end
                end
            end
        end
    end

    initial begin
        int symbols [128];
        int tap_i [128];
        int tap_q [128];
        int abort_antenna;
        int abort_beat;
        int pattern;
        int gaps;

        reset_bank(4);
        checking = 1'b1;

        for (int slot = 0; slot < SLOTS; slot++) begin
            abort_antenna = $urandom_range(ANTENNAS - 1);
            abort_beat = $urandom_range(128 * GROUPS - 1);

            // New code, possibly while the previous slot's last beat is in the root stage
            idle(1 + $urandom_range(3));
            for (int n = 0; n < 128; n++) begin
                symbols[n] = $urandom_range(3);
                code[2 * n +: 2] = 2'(symbols[n]);
            end
            code_load = 1'b1;

            for (int a = 0; a < ANTENNAS; a++) begin
                pattern = $urandom_range(3);
                gaps = $urandom_range(2);
                for (int k = 0; k < 128; k++) begin
                    tap_i[k] = tap_value(pattern);
                    tap_q[k] = tap_value(pattern);
                end
                reconstruct(symbols, tap_i, tap_q, 3'(a));

                for (int b = 0; b < 128 * GROUPS; b++) begin
                    if (slot == ABORTED_SLOT && a == abort_antenna && b == abort_beat) begin
                        break;
                    end
                    if (gaps == 1 && $urandom_range(3) == 0) begin
                        idle(1 + $urandom_range(2));
                    end
                    if (gaps == 2 && $urandom_range(63) == 0) begin
                        idle(1 + $urandom_range(60));
                    end
                    beat(3'(a), tap_i[b % 128], tap_q[b % 128]);
                end

                // Reset in mid-pass, which drops whatever was not sent
                if (slot == ABORTED_SLOT && a == abort_antenna) begin
                    reset_bank(1 + $urandom_range(3));
                    expected.delete();
                    break;
                end
            end
        end

        idle(1);
        repeat (2 * LANES + 10) @(negedge clk);
        if (expected.size() != 0) begin
            errors++;
            $display("ERROR %0d chips never came out", expected.size());
        end

        $display("reconstruction_bank LANES=%0d: %0d chips checked, %0d errors", LANES, checked, errors);
        if (errors == 0 && checked > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #10ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
