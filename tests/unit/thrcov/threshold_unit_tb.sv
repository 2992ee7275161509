// Unit testbench for threshold_unit: P1, C, R, P2 and F of whole slots against the estimate and threshold formulas
module threshold_unit_tb;

    parameter int LANES = 32;
    localparam int GROUPS = (128 + LANES - 1) / LANES;
    localparam int FIFO_DEPTH = 16;
    localparam longint THRESHOLD_MAX = 64'hFFFF_FFFF;

    localparam int MODE_RANDOM = 0;
    localparam int MODE_BOUNDARY = 1;
    localparam int MODE_SATURATE = 2;

    localparam int SLOTS = 8;
    localparam int SLOT_MODE [SLOTS] = '{MODE_RANDOM, MODE_BOUNDARY, MODE_RANDOM, MODE_SATURATE,
                                         MODE_RANDOM, MODE_BOUNDARY, MODE_RANDOM, MODE_RANDOM};
    localparam int SLOT_KSEL [SLOTS] = '{3, 3, 0, 2, 1, 0, 2, 3};
    localparam int RESET_SLOT = 6;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;
    logic [1:0] ksel = 2'd3;
    logic [7:0] alpha = 8'h20;
    logic tap_valid = 1'b0;
    logic [2:0] tap_antenna = 3'd0;
    logic tap_pass = 1'b0;
    logic [6:0] tap_index = 7'd0;
    logic [15:0] tap_i = 16'd0;
    logic [15:0] tap_q = 16'd0;
    logic p1_done;
    logic [2:0] p1_antenna;
    logic c_start = 1'b0;
    logic [2:0] c_antenna = 3'd0;
    logic c_done;
    logic r_start = 1'b0;
    logic [2:0] r_antenna = 3'd0;
    logic r_valid;
    logic [2:0] r_antenna_out;
    logic [15:0] r_i;
    logic [15:0] r_q;
    logic r_done;
    logic p2_done;
    logic [2:0] p2_antenna;
    logic f_start = 1'b0;
    logic [2:0] f_antenna = 3'd0;
    logic f_done;
    logic result_credit = 1'b0;
    logic result_issue;
    logic result_valid;
    logic [63:0] result_data;
    logic [1:0] result_user;

    always #5 clk = ~clk;

    threshold_unit #(
        .LANES(LANES)
    ) dut (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .ksel(ksel),
        .alpha(alpha),
        .tap_valid(tap_valid),
        .tap_antenna(tap_antenna),
        .tap_pass(tap_pass),
        .tap_index(tap_index),
        .tap_i(tap_i),
        .tap_q(tap_q),
        .p1_done(p1_done),
        .p1_antenna(p1_antenna),
        .c_start(c_start),
        .c_antenna(c_antenna),
        .c_done(c_done),
        .r_start(r_start),
        .r_antenna(r_antenna),
        .r_valid(r_valid),
        .r_antenna_out(r_antenna_out),
        .r_i(r_i),
        .r_q(r_q),
        .r_done(r_done),
        .p2_done(p2_done),
        .p2_antenna(p2_antenna),
        .f_start(f_start),
        .f_antenna(f_antenna),
        .f_done(f_done),
        .result_credit(result_credit),
        .result_issue(result_issue),
        .result_valid(result_valid),
        .result_data(result_data),
        .result_user(result_user)
    );

    // Slot data and golden values
    int tap1_i [8][128];
    int tap1_q [8][128];
    int tap2_i [8][128];
    int tap2_q [8][128];
    longint threshold1 [8][16];
    longint threshold2 [8][16];
    longint estimate2 [8][16];
    int windows;
    int width;

    longint cycle = 0;
    int errors = 0;
    int checked = 0;
    int boundary_keeps = 0;
    int boundary_zeros = 0;
    int saturated = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic longint power_of(int i, int q);
        return longint'(i) * longint'(i) + longint'(q) * longint'(q);
    endfunction

    function automatic longint scaled(longint estimate, int factor);
        longint product;
        product = (longint'(factor) * estimate) >>> 4;
        return (product > THRESHOLD_MAX) ? THRESHOLD_MAX : product;
    endfunction

    function automatic logic [31:0] kept_tap(int i, int q, longint limit);
        if (power_of(i, q) >= limit) begin
            return {q[15:0], i[15:0]};
        end
        return 32'd0;
    endfunction

    function automatic int signed_random(int amplitude);
        int value;
        value = int'($urandom_range(2 * amplitude)) - amplitude;
        if (value > 32767) value = 32767;
        if (value < -32768) value = -32768;
        return value;
    endfunction

    function automatic bit two_squares(longint value, output int i, output int q);
        longint root;
        longint rest;
        i = 0;
        q = 0;
        for (longint x = 0; x * x <= value && x <= 32767; x++) begin
            rest = value - x * x;
            root = longint'($sqrt(real'(rest)));
            while (root * root > rest) root--;
            while ((root + 1) * (root + 1) <= rest) root++;
            if (root * root == rest && root <= 32767) begin
                i = int'(x);
                q = int'(root);
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic int random_sign(int value);
        return ($urandom_range(1) == 1) ? -value : value;
    endfunction

    // Window made of equal-power noise and two strong taps straddling the threshold
    task automatic make_boundary_window(int antenna, int window, int factor);
        int noise_i;
        int noise_q;
        int keep_i;
        int keep_q;
        int zero_i;
        int zero_q;
        longint noise;
        longint limit;
        int keep_at;
        int zero_at;
        int tap;
        bit found;
        found = 1'b0;
        while (!found) begin
            noise_i = int'($urandom_range(300, 10));
            noise_q = int'($urandom_range(300, 10));
            noise = power_of(noise_i, noise_q);
            limit = scaled(noise, factor);
            found = two_squares(limit, keep_i, keep_q) && two_squares(limit - 1, zero_i, zero_q);
        end
        keep_at = int'($urandom_range(width - 1));
        zero_at = (keep_at + 1 + int'($urandom_range(width - 2))) % width;
        for (int offset = 0; offset < width; offset++) begin
            tap = window * width + offset;
            if (offset == keep_at) begin
                tap1_i[antenna][tap] = random_sign(keep_i);
                tap1_q[antenna][tap] = random_sign(keep_q);
            end else if (offset == zero_at) begin
                tap1_i[antenna][tap] = random_sign(zero_i);
                tap1_q[antenna][tap] = random_sign(zero_q);
            end else begin
                tap1_i[antenna][tap] = random_sign(noise_i);
                tap1_q[antenna][tap] = random_sign(noise_q);
            end
            tap2_i[antenna][tap] = random_sign(noise_q);
            tap2_q[antenna][tap] = random_sign(noise_i);
        end
    endtask

    // Window whose taps all have one power (zero at times), so every tap sits exactly at the mean
    task automatic make_flat_window(int antenna, int window);
        int part_i;
        int part_q;
        int tap;
        part_i = ($urandom_range(3) == 0) ? 0 : int'($urandom_range(32767));
        part_q = int'($urandom_range(32767));
        if (part_i == 0) part_q = 0;
        for (int offset = 0; offset < width; offset++) begin
            tap = window * width + offset;
            if ($urandom_range(1) == 1) begin
                tap1_i[antenna][tap] = random_sign(part_i);
                tap1_q[antenna][tap] = random_sign(part_q);
            end else begin
                tap1_i[antenna][tap] = random_sign(part_q);
                tap1_q[antenna][tap] = random_sign(part_i);
            end
            tap2_i[antenna][tap] = tap1_q[antenna][tap];
            tap2_q[antenna][tap] = tap1_i[antenna][tap];
        end
    endtask

    // Window with W/2 - 1 zero taps, W/2 - 1 taps of power 2m and two taps of power m, exactly the mean
    task automatic make_mean_window(int antenna, int window);
        int part_a;
        int part_b;
        int kind [64];
        int swap;
        int other;
        int tap;
        part_a = int'($urandom_range(16000, 1));
        part_b = int'($urandom_range(part_a));
        for (int offset = 0; offset < width; offset++) begin
            kind[offset] = (offset < width / 2 - 1) ? 0 : (offset < width - 2) ? 2 : 1;
        end
        for (int offset = width - 1; offset > 0; offset--) begin
            other = int'($urandom_range(offset));
            swap = kind[offset];
            kind[offset] = kind[other];
            kind[other] = swap;
        end
        for (int offset = 0; offset < width; offset++) begin
            tap = window * width + offset;
            case (kind[offset])
                0: begin
                    tap1_i[antenna][tap] = 0;
                    tap1_q[antenna][tap] = 0;
                end
                1: begin
                    tap1_i[antenna][tap] = random_sign(part_a);
                    tap1_q[antenna][tap] = random_sign(part_b);
                end
                default: begin
                    tap1_i[antenna][tap] = random_sign(part_a + part_b);
                    tap1_q[antenna][tap] = random_sign(part_a - part_b);
                end
            endcase
            tap2_i[antenna][tap] = signed_random(2000);
            tap2_q[antenna][tap] = signed_random(2000);
        end
    endtask

    task automatic make_slot(int mode);
        int amplitude;
        int tap;
        for (int antenna = 0; antenna < 8; antenna++) begin
            for (int window = 0; window < windows; window++) begin
                if (mode == MODE_BOUNDARY) begin
                    make_boundary_window(antenna, window, int'(alpha));
                end else if (mode == MODE_RANDOM && $urandom_range(5) == 0) begin
                    make_flat_window(antenna, window);
                end else if (mode == MODE_RANDOM && $urandom_range(4) == 0) begin
                    make_mean_window(antenna, window);
                end else begin
                    case ($urandom_range(3))
                        0: amplitude = 16;
                        1: amplitude = 300;
                        2: amplitude = 4000;
                        default: amplitude = 30000;
                    endcase
                    if (mode == MODE_SATURATE) begin
                        amplitude = 20000 + int'($urandom_range(12767));
                    end
                    for (int offset = 0; offset < width; offset++) begin
                        tap = window * width + offset;
                        tap1_i[antenna][tap] = signed_random(amplitude);
                        tap1_q[antenna][tap] = signed_random(amplitude);
                        tap2_i[antenna][tap] = signed_random(amplitude / 2);
                        tap2_q[antenna][tap] = signed_random(amplitude / 2);
                        if (mode == MODE_RANDOM && $urandom_range(15) == 0) begin
                            tap1_i[antenna][tap] = random_sign(int'($urandom_range(32767, 8000)));
                        end
                        if (mode == MODE_SATURATE && offset == 0) begin
                            tap1_i[antenna][tap] = -32768;
                            tap1_q[antenna][tap] = -32768;
                            tap2_i[antenna][tap] = -32768;
                            tap2_q[antenna][tap] = -32768;
                        end
                    end
                end
            end
        end
    endtask

    task automatic compute_golden();
        longint total;
        longint censored;
        longint power;
        int count;
        int shift;
        shift = $clog2(width);
        for (int antenna = 0; antenna < 8; antenna++) begin
            for (int window = 0; window < windows; window++) begin
                total = 0;
                for (int tap = window * width; tap < (window + 1) * width; tap++) begin
                    total += power_of(tap1_i[antenna][tap], tap1_q[antenna][tap]);
                end
                censored = 0;
                count = 0;
                for (int tap = window * width; tap < (window + 1) * width; tap++) begin
                    power = power_of(tap1_i[antenna][tap], tap1_q[antenna][tap]);
                    if (longint'(width) * power <= total) begin
                        censored += power;
                        count++;
                    end
                end
                threshold1[antenna][window] = scaled(censored / longint'(count), int'(alpha));
                total = 0;
                for (int tap = window * width; tap < (window + 1) * width; tap++) begin
                    total += power_of(tap2_i[antenna][tap], tap2_q[antenna][tap]);
                end
                estimate2[antenna][window] = total >>> shift;
                threshold2[antenna][window] = scaled(estimate2[antenna][window], int'(alpha));
                if (threshold1[antenna][window] == THRESHOLD_MAX) saturated++;
                for (int tap = window * width; tap < (window + 1) * width; tap++) begin
                    power = power_of(tap1_i[antenna][tap], tap1_q[antenna][tap]);
                    if (power == threshold1[antenna][window] && power == threshold2[antenna][window]) boundary_keeps++;
                    if (power + 1 == threshold1[antenna][window] && power + 1 == threshold2[antenna][window]) boundary_zeros++;
                end
            end
        end
    endtask

    // Slot progress, as a sequencer would keep it
    bit slot_running = 1'b0;
    bit p1_seen [8];
    bit c_seen [8];
    bit r_seen [8];
    bit p2_seen [8];
    bit f_seen [8];
    int p1_count;
    int p2_count;
    int f_count;

    function automatic bit pass_allowed(int pass, int antenna);
        if (pass == 0) begin
            return antenna < 2 || c_seen[antenna - 2];
        end
        for (int other = 0; other < 8; other++) begin
            if (!r_seen[other]) return 1'b0;
        end
        return antenna < 2 || f_seen[antenna - 2];
    endfunction

    // Tap stream, with bubbles inside groups and gaps between them
    bit drive_active = 1'b0;
    int drive_pass;
    int drive_antenna;
    int drive_index;
    int drive_gap;

    always @(posedge clk) begin
        tap_valid <= 1'b0;
        if (drive_active) begin
            if (drive_gap > 0) begin
                drive_gap--;
            end else if (drive_index != 0 || pass_allowed(drive_pass, drive_antenna)) begin
                tap_valid <= 1'b1;
                tap_antenna <= 3'(drive_antenna);
                tap_pass <= 1'(drive_pass);
                tap_index <= 7'(drive_index);
                tap_i <= 16'(drive_pass == 0 ? tap1_i[drive_antenna][drive_index] : tap2_i[drive_antenna][drive_index]);
                tap_q <= 16'(drive_pass == 0 ? tap1_q[drive_antenna][drive_index] : tap2_q[drive_antenna][drive_index]);
                if (drive_index == 127) begin
                    drive_index = 0;
                    drive_gap = int'($urandom_range(3));
                    drive_antenna++;
                    if (drive_antenna == 8) begin
                        drive_antenna = 0;
                        drive_pass++;
                        if (drive_pass == 2) begin
                            drive_active = 1'b0;
                        end
                    end
                end else begin
                    drive_index++;
                    if (drive_index % LANES == 0) begin
                        drive_gap = int'($urandom_range(24));
                    end else if ($urandom_range(7) == 0) begin
                        drive_gap = 1;
                    end
                end
            end
        end else begin
            tap_antenna <= 3'($urandom);
            tap_index <= 7'($urandom);
            tap_i <= 16'($urandom);
            tap_q <= 16'($urandom);
        end
    end

    // Pass starts
    bit c_running = 1'b0;
    bit r_running = 1'b0;
    bit f_running = 1'b0;
    int c_next;
    int r_next;
    int f_next;
    int c_current;
    int r_current;
    int f_current;
    int r_count;

    typedef struct {
        logic [63:0] data;
        logic [1:0] user;
        bit last;
    } beat_t;

    beat_t expected_beats [$];

    task automatic queue_final_beats(int antenna);
        beat_t beat;
        for (int j = 0; j < windows / 2; j++) begin
            beat.data = {estimate2[antenna][2 * j + 1][31:0], estimate2[antenna][2 * j][31:0]};
            beat.user = 2'd1;
            beat.last = 1'b0;
            expected_beats.push_back(beat);
        end
        for (int j = 0; j < 64; j++) begin
            beat.data = {kept_tap(tap1_i[antenna][2 * j + 1], tap1_q[antenna][2 * j + 1], threshold2[antenna][j * 2 / width]),
                         kept_tap(tap1_i[antenna][2 * j], tap1_q[antenna][2 * j], threshold2[antenna][j * 2 / width])};
            beat.user = 2'd2;
            beat.last = j == 63;
            expected_beats.push_back(beat);
        end
    endtask

    always @(posedge clk) begin
        c_start <= 1'b0;
        r_start <= 1'b0;
        f_start <= 1'b0;

        if (slot_running) begin
            if (p1_done) begin
                if (p1_antenna !== 3'(p1_count)) begin
                    $display("ERROR cycle %0d: p1_done for antenna %0d, expected %0d", cycle, p1_antenna, p1_count);
                    errors++;
                end
                p1_seen[p1_antenna] = 1'b1;
                p1_count++;
            end
            if (p2_done) begin
                if (p2_antenna !== 3'(p2_count)) begin
                    $display("ERROR cycle %0d: p2_done for antenna %0d, expected %0d", cycle, p2_antenna, p2_count);
                    errors++;
                end
                p2_seen[p2_antenna] = 1'b1;
                p2_count++;
            end
            if (c_done) begin
                if (!c_running) begin
                    $display("ERROR cycle %0d: c_done with no C running", cycle);
                    errors++;
                end
                c_seen[c_current] = 1'b1;
                c_running = 1'b0;
            end

            if (!c_running && c_next < 8 && p1_seen[c_next] && (c_next < 2 || r_seen[c_next - 2]) && $urandom_range(3) == 0) begin
                c_start <= 1'b1;
                c_antenna <= 3'(c_next);
                c_current = c_next;
                c_running = 1'b1;
                c_next++;
            end
            if (!r_running && r_next < 8 && c_seen[r_next] && $urandom_range(3) == 0) begin
                r_start <= 1'b1;
                r_antenna <= 3'(r_next);
                r_current = r_next;
                r_running = 1'b1;
                r_count = 0;
                r_next++;
            end
            if (!f_running && f_next < 8 && p2_seen[f_next] && $urandom_range(3) == 0) begin
                f_start <= 1'b1;
                f_antenna <= 3'(f_next);
                f_current = f_next;
                f_running = 1'b1;
                queue_final_beats(f_next);
                f_next++;
            end
        end
    end

    // Kept taps of R
    logic [31:0] r_expected;

    always @(posedge clk) begin
        if (!rst && r_valid) begin
            r_expected = kept_tap(tap1_i[r_current][r_count % 128], tap1_q[r_current][r_count % 128],
                                  threshold1[r_current][(r_count % 128) / width]);
            if (!r_running || r_antenna_out !== 3'(r_current) || {r_q, r_i} !== r_expected) begin
                $display("ERROR cycle %0d: R antenna %0d tap %0d gave %h, expected %h (antenna out %0d)",
                         cycle, r_current, r_count, {r_q, r_i}, r_expected, r_antenna_out);
                errors++;
            end
            if (r_done !== (r_count == 128 * GROUPS - 1)) begin
                $display("ERROR cycle %0d: r_done %0d at tap %0d of R(%0d)", cycle, r_done, r_count, r_current);
                errors++;
            end
            checked++;
            r_count++;
            if (r_done) begin
                r_seen[r_current] = 1'b1;
                r_running = 1'b0;
            end
        end else if (!rst && r_done) begin
            $display("ERROR cycle %0d: r_done without a tap", cycle);
            errors++;
        end
    end

    // Control outputs are known once reset has acted, and quiet between slots
    always @(posedge clk) begin
        if (!rst && $isunknown({p1_done, p1_antenna, c_done, r_valid, r_antenna_out, r_done, p2_done, p2_antenna,
                                f_done, result_issue, result_valid})) begin
            $display("ERROR cycle %0d: unknown control output", cycle);
            errors++;
        end
        if (!rst && !slot_running && (p1_done || c_done || r_valid || p2_done || result_issue || result_valid)) begin
            $display("ERROR cycle %0d: output activity outside a slot", cycle);
            errors++;
        end
    end

    // Egress credits and result beats
    int fifo_count = 0;
    int in_flight = 0;
    int latency = -1;
    int stall_odds = 1;
    longint issue_cycles [$];
    beat_t beat;

    always @(posedge clk) begin
        if (rst) begin
            result_credit <= 1'b0;
            fifo_count = 0;
            in_flight = 0;
            issue_cycles.delete();
        end else begin
            if (result_issue) begin
                if (!result_credit) begin
                    $display("ERROR cycle %0d: result issued without credit", cycle);
                    errors++;
                end
                in_flight++;
                issue_cycles.push_back(cycle);
            end
            if (result_valid) begin
                if (issue_cycles.size() == 0 || expected_beats.size() == 0) begin
                    $display("ERROR cycle %0d: result beat that was not issued or expected", cycle);
                    errors++;
                end else begin
                    if (latency < 0) begin
                        latency = int'(cycle - issue_cycles[0]);
                    end else if (latency != int'(cycle - issue_cycles[0])) begin
                        $display("ERROR cycle %0d: result latency %0d, earlier %0d", cycle, cycle - issue_cycles[0], latency);
                        errors++;
                    end
                    void'(issue_cycles.pop_front());
                    beat = expected_beats.pop_front();
                    if (result_data !== beat.data || result_user !== beat.user || f_done !== beat.last) begin
                        $display("ERROR cycle %0d: F(%0d) beat %h user %0d done %0d, expected %h user %0d done %0d",
                                 cycle, f_current, result_data, result_user, f_done, beat.data, beat.user, beat.last);
                        errors++;
                    end
                    checked++;
                end
                in_flight--;
                fifo_count++;
                if (f_done) begin
                    f_seen[f_current] = 1'b1;
                    f_running = 1'b0;
                    f_count++;
                end
            end else if (f_done) begin
                $display("ERROR cycle %0d: f_done without a beat", cycle);
                errors++;
            end
            if (fifo_count > 0 && $urandom_range(stall_odds) == 0) begin
                fifo_count--;
            end
            result_credit <= fifo_count + in_flight < FIFO_DEPTH;
        end
    end

    // Slots
    int seed = 1;

    task automatic clear_progress();
        for (int antenna = 0; antenna < 8; antenna++) begin
            p1_seen[antenna] = 1'b0;
            c_seen[antenna] = 1'b0;
            r_seen[antenna] = 1'b0;
            p2_seen[antenna] = 1'b0;
            f_seen[antenna] = 1'b0;
        end
        p1_count = 0;
        p2_count = 0;
        f_count = 0;
        c_next = 0;
        r_next = 0;
        f_next = 0;
        c_running = 1'b0;
        r_running = 1'b0;
        f_running = 1'b0;
        drive_pass = 0;
        drive_antenna = 0;
        drive_index = 0;
        drive_gap = 0;
        expected_beats.delete();
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));

        repeat (8) @(negedge clk);
        rst = 1'b0;
        repeat (4) @(negedge clk);

        for (int slot = 0; slot < SLOTS; slot++) begin
            ksel = 2'(SLOT_KSEL[slot]);
            windows = 2 << SLOT_KSEL[slot];
            width = 128 / windows;
            case (SLOT_MODE[slot])
                MODE_BOUNDARY: alpha = 8'($urandom_range(255, 40));
                MODE_SATURATE: alpha = 8'd255;
                default: alpha = 8'($urandom_range(255, 1));
            endcase
            stall_odds = (slot % 2 == 0) ? 1 : 4;
            make_slot(SLOT_MODE[slot]);
            compute_golden();

            // One slot is cut by a reset while C, R and the pass-1 taps overlap, and then run again
            if (slot == RESET_SLOT) begin
                clear_progress();
                @(negedge clk);
                slot_running = 1'b1;
                drive_active = 1'b1;
                repeat (2500 + $urandom_range(2500)) @(negedge clk);
                slot_running = 1'b0;
                drive_active = 1'b0;
                rst = 1'b1;
                repeat (3) @(negedge clk);
                rst = 1'b0;
                repeat (2) @(negedge clk);
                $display("slot %0d: reset at cycle %0d", slot, cycle);
            end

            clear_progress();
            @(negedge clk);
            slot_running = 1'b1;
            drive_active = 1'b1;
            while (f_count < 8 && cycle < 64'd2_000_000) begin
                @(negedge clk);
            end
            slot_running = 1'b0;
            if (f_count < 8) begin
                $display("ERROR: slot %0d stopped after %0d final passes", slot, f_count);
                errors++;
                break;
            end
            $display("slot %0d: K %0d, alpha %0d, mode %0d done at cycle %0d", slot, windows, alpha, SLOT_MODE[slot], cycle);
            repeat (20) @(negedge clk);
        end

        if (latency < 1 || latency > 8) begin
            $display("ERROR: result latency %0d is outside 1 to 8", latency);
            errors++;
        end
        if (boundary_keeps == 0 || boundary_zeros == 0) begin
            $display("ERROR: no tap landed on or just below its threshold");
            errors++;
        end
        if (saturated == 0) begin
            $display("ERROR: no window reached the saturated threshold");
            errors++;
        end
        $display("threshold_unit LANES=%0d: %0d outputs checked, latency %0d, %0d taps on and %0d below a threshold, %0d saturated windows, %0d errors",
                 LANES, checked, latency, boundary_keeps, boundary_zeros, saturated, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
