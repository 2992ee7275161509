// Unit bench for correlator_bank against the correlation formula
module correlator_bank_tb;

    parameter int LANES = 32;
    localparam int GROUPS = (128 + LANES - 1) / LANES;
    localparam int SLOTS = 4;
    localparam int ANTENNAS = 8;
    localparam int ABORTED_SLOT = 2;

    typedef struct packed {
        logic [2:0] antenna;
        logic pass;
        logic [6:0] index;
        logic [15:0] i;
        logic [15:0] q;
    } tap_t;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;
    logic [255:0] code = '0;
    logic code_load = 1'b0;
    logic in_valid = 1'b0;
    logic [2:0] in_antenna = '0;
    logic in_pass = 1'b0;
    logic signed [12:0] in_i = '0;
    logic signed [12:0] in_q = '0;
    logic tap_valid;
    logic [2:0] tap_antenna;
    logic tap_pass;
    logic [6:0] tap_index;
    logic [15:0] tap_i;
    logic [15:0] tap_q;

    tap_t expected [$];
    bit checking = 1'b0;
    int checked = 0;
    int errors = 0;

    always #5 clk = ~clk;

    correlator_bank #(
        .LANES(LANES)
    ) dut (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .code(code),
        .code_load(code_load),
        .in_valid(in_valid),
        .in_antenna(in_antenna),
        .in_pass(in_pass),
        .in_i(in_i),
        .in_q(in_q),
        .tap_valid(tap_valid),
        .tap_antenna(tap_antenna),
        .tap_pass(tap_pass),
        .tap_index(tap_index),
        .tap_i(tap_i),
        .tap_q(tap_q)
    );

    // h[k] = (sum of x[n] conj(m[(n - k) mod 128])) >>> 4, in 20 bits a part
    function automatic void correlate(input int symbols [128], input int chip_i [128], input int chip_q [128],
                                      input logic [2:0] antenna, input logic pass);
        int real_part [4] = '{1, 0, -1, 0};
        int imag_part [4] = '{0, 1, 0, -1};
        for (int k = 0; k < 128; k++) begin
            logic signed [19:0] sum_i = '0;
            logic signed [19:0] sum_q = '0;
            tap_t tap;
            for (int n = 0; n < 128; n++) begin
                int s = symbols[(n - k + 128) % 128];
                sum_i += 20'(chip_i[n] * real_part[s] + chip_q[n] * imag_part[s]);
                sum_q += 20'(chip_q[n] * real_part[s] - chip_i[n] * imag_part[s]);
            end
            tap.antenna = antenna;
            tap.pass = pass;
            tap.index = 7'(k);
            tap.i = 16'(sum_i >>> 4);
            tap.q = 16'(sum_q >>> 4);
            expected.push_back(tap);
        end
    endfunction

    function automatic int sample(input int pattern);
        case (pattern)
            0: return int'($urandom_range(8191)) - 4096;
            1: return ($urandom_range(1) == 1) ? 4095 : -4096;
            2: return int'($urandom_range(15)) - 8;
            default: return int'($urandom_range(4095)) - 2048;
        endcase
    endfunction

    // Idle cycles carry garbage that the bank must ignore
    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            in_valid = 1'b0;
            code_load = 1'b0;
            code = {8{$urandom()}};
            in_i = 13'($urandom());
            in_q = 13'($urandom());
            in_antenna = 3'($urandom());
            in_pass = 1'($urandom());
        end
    endtask

    task automatic beat(input logic [2:0] antenna, input logic pass, input int value_i, input int value_q);
        @(negedge clk);
        in_valid = 1'b1;
        code_load = 1'b0;
        in_antenna = antenna;
        in_pass = pass;
        in_i = 13'(value_i);
        in_q = 13'(value_q);
    endtask

    task automatic reset_bank(input int cycles);
        @(negedge clk);
        in_valid = 1'b0;
        rst = 1'b1;
        repeat (cycles) @(negedge clk);
        rst = 1'b0;
    endtask

    // Every tap must match the next expected one
    always @(posedge clk) begin
        if (checking && tap_valid) begin
            tap_t got;
            tap_t want;
            got.antenna = tap_antenna;
            got.pass = tap_pass;
            got.index = tap_index;
            got.i = tap_i;
            got.q = tap_q;
            if (expected.size() == 0) begin
                errors++;
                if (errors <= 10) $display("ERROR unexpected tap %0d of antenna %0d", got.index, got.antenna);
            end else begin
                want = expected.pop_front();
                checked++;
                if (got !== want) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("ERROR antenna %0d pass %0d tap %0d: got (%0d, %0d), expected antenna %0d pass %0d tap %0d (%0d, %0d)",
                                 got.antenna, got.pass, got.index, $signed(got.i), $signed(got.q),
                                 want.antenna, want.pass, want.index, $signed(want.i), $signed(want.q));
                    end
                end
            end
        end
    end

    initial begin
        int symbols [128];
        int chip_i [128];
        int chip_q [128];
        int abort_antenna;
        int abort_beat;
        int pattern;
        int gaps;
        logic pass;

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
                pass = 1'($urandom());
                for (int n = 0; n < 128; n++) begin
                    chip_i[n] = sample(pattern);
                    chip_q[n] = sample(pattern);
                end
                correlate(symbols, chip_i, chip_q, 3'(a), pass);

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
                    beat(3'(a), pass, chip_i[b % 128], chip_q[b % 128]);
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
            $display("ERROR %0d taps never came out", expected.size());
        end

        $display("correlator_bank LANES=%0d: %0d taps checked, %0d errors", LANES, checked, errors);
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
