// The threshold unit takes the correlator's taps, stores the pass-1 taps two to a word in the taps SRAMs and
// sums tap powers per window. The censor pass (C) rereads an antenna's taps to form the pass-1 thresholds,
// the reconstruction pass (R) and the final pass (F) reread them through the compare-and-zero stage, and the
// pass-2 window sums give the final estimates and thresholds. Even cycles of the taps SRAM port belong to
// pass-1 writes and C reads, odd cycles to R and F reads.
module threshold_unit #(
    parameter int LANES = 32
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic [1:0] ksel,
    input  logic [7:0] alpha,
    input  logic tap_valid,
    input  logic [2:0] tap_antenna,
    input  logic tap_pass,
    input  logic [6:0] tap_index,
    input  logic [15:0] tap_i,
    input  logic [15:0] tap_q,
    output logic p1_done,
    output logic [2:0] p1_antenna,
    input  logic c_start,
    input  logic [2:0] c_antenna,
    output logic c_done,
    input  logic r_start,
    input  logic [2:0] r_antenna,
    output logic r_valid,
    output logic [2:0] r_antenna_out,
    output logic [15:0] r_i,
    output logic [15:0] r_q,
    output logic r_done,
    output logic p2_done,
    output logic [2:0] p2_antenna,
    input  logic f_start,
    input  logic [2:0] f_antenna,
    output logic f_done,
    input  logic result_credit,
    output logic result_issue,
    output logic result_valid,
    output logic [63:0] result_data,
    output logic [1:0] result_user
);

    localparam int GROUPS = (128 + LANES - 1) / LANES;
    localparam int GROUP_BITS = $clog2(GROUPS + 1);

    localparam logic [1:0] KIND_CENSOR = 2'd0;
    localparam logic [1:0] KIND_RECON = 2'd1;
    localparam logic [1:0] KIND_TAPS = 2'd2;
    localparam logic [1:0] KIND_NOISE = 2'd3;

    // Window geometry
    // K = 2^(ksel+1) windows of W = 64 >> ksel taps.
    function automatic logic [3:0] tap_window(input logic [6:0] index, input logic [1:0] select);
        case (select)
            2'd0: return {3'b000, index[6]};
            2'd1: return {2'b00, index[6:5]};
            2'd2: return {1'b0, index[6:4]};
            default: return index[6:3];
        endcase
    endfunction

    function automatic logic [5:0] tap_offset(input logic [6:0] index, input logic [1:0] select);
        case (select)
            2'd0: return index[5:0];
            2'd1: return {1'b0, index[4:0]};
            2'd2: return {2'b00, index[3:0]};
            default: return {3'b000, index[2:0]};
        endcase
    endfunction

    // value >> log2(W), with the shift given one-hot by ksel
    function automatic logic [37:0] over_width(input logic [37:0] value, input logic [3:0] shift);
        return ({38{shift[0]}} & (value >> 6)) | ({38{shift[1]}} & (value >> 5))
             | ({38{shift[2]}} & (value >> 4)) | ({38{shift[3]}} & (value >> 3));
    endfunction

    // Slot configuration
    // KSEL changes only at a slot start, while the unit is idle, so we work from a copy one cycle late
    // and from its decodes. No path then starts at the sequencer's shadow register.
    logic [1:0] window_select;
    logic [3:0] mean_shift;
    logic [3:0] reference_shift;
    logic [5:0] last_offset;
    logic [3:0] last_window;
    logic [2:0] last_noise_beat;

    always_ff @(posedge clk) begin
        window_select <= ksel;
        mean_shift <= 4'd1 << ksel;
        reference_shift <= 4'd1 << ksel;
        last_offset <= 6'd63 >> ksel;
        last_window <= 4'((2 << ksel) - 1);
        last_noise_beat <= 3'((1 << ksel) - 1);
    end

    // Port parity
    logic odd_cycle;

    always_ff @(posedge clk) begin
        if (rst) begin
            odd_cycle <= 1'b0;
        end else begin
            odd_cycle <= ~odd_cycle;
        end
    end

    // Tap intake
    logic intake_valid;
    logic [2:0] intake_antenna;
    logic intake_pass;
    logic [6:0] intake_index;
    logic [15:0] intake_i;
    logic [15:0] intake_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            intake_valid <= 1'b0;
        end else begin
            intake_valid <= tap_valid;
        end
    end

    // Intake gate, on the correlator's registered tap_valid
    logic intake_clk;

    clock_gate u_intake_gate (
        .clk(clk),
        .enable(rst || tap_valid),
        .test_enable(scan_en),
        .gated_clk(intake_clk)
    );

    always_ff @(posedge intake_clk) begin
        intake_antenna <= tap_antenna;
        intake_pass <= tap_pass;
        intake_index <= tap_index;
        intake_i <= tap_i;
        intake_q <= tap_q;
    end

    // Pass-1 word assembly
    logic [31:0] pair_low;
    logic word_valid;
    logic word_macro;
    logic [7:0] word_address;
    logic [63:0] word_data;
    logic word_complete;
    logic write_go;

    assign word_complete = intake_valid && !intake_pass && intake_index[0];
    assign write_go = word_valid && !odd_cycle;

    // Word gate, on the intake's valid; the loads keep their own conditions
    logic word_clk;

    clock_gate u_word_gate (
        .clk(clk),
        .enable(rst || intake_valid),
        .test_enable(scan_en),
        .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
        if (intake_valid && !intake_pass && !intake_index[0]) begin
            pair_low <= {intake_q, intake_i};
        end
        if (word_complete) begin
            word_data <= {intake_q, intake_i, pair_low};
            word_address <= {intake_antenna[1:0], intake_index[6:1]};
            word_macro <= intake_antenna[2];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else if (word_complete) begin
            word_valid <= 1'b1;
        end else if (write_go) begin
            word_valid <= 1'b0;
        end
    end

    // Intake power
    // The power takes its own copy of the tap, so that its squares start beside it.
    logic [15:0] power_tap_i;
    logic [15:0] power_tap_q;
    logic [31:0] intake_power;
    logic [31:0] window_power;
    logic [2:0] power_valid;
    logic [2:0] power_antenna [0:2];
    logic power_pass [0:2];
    logic [6:0] power_index [0:2];
    logic power_tap_clk;

    // Power copy gate, on tap_valid as the intake's
    clock_gate u_power_tap_gate (
        .clk(clk),
        .enable(rst || tap_valid),
        .test_enable(scan_en),
        .gated_clk(power_tap_clk)
    );

    always_ff @(posedge power_tap_clk) begin
        power_tap_i <= tap_i;
        power_tap_q <= tap_q;
    end

    tap_power u_intake_power (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .square_enable(intake_valid),
        .power_enable(power_valid[0]),
        .tap_i(power_tap_i),
        .tap_q(power_tap_q),
        .power(intake_power)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            power_valid <= 3'b000;
        end else begin
            power_valid <= {power_valid[1:0], intake_valid};
        end
    end

    // The power takes one more register on its way to the window sums, which sit apart
    logic window_power_clk;

    clock_gate u_window_power_gate (
        .clk(clk),
        .enable(rst || power_valid[1]),
        .test_enable(scan_en),
        .gated_clk(window_power_clk)
    );

    always_ff @(posedge window_power_clk) begin
        window_power <= intake_power;
    end

    always_ff @(posedge clk) begin
        power_antenna[0] <= intake_antenna;
        power_pass[0] <= intake_pass;
        power_index[0] <= intake_index;
        for (int stage = 1; stage < 3; stage++) begin
            power_antenna[stage] <= power_antenna[stage-1];
            power_pass[stage] <= power_pass[stage-1];
            power_index[stage] <= power_index[stage-1];
        end
    end

    // Window sums
    logic [37:0] window_sum;
    logic window_ready;
    logic [3:0] window_index;
    logic [2:0] window_antenna;
    logic window_pass;
    logic window_end;
    logic [37:0] window_mean;
    logic intake_first;
    logic intake_last;

    assign intake_first = tap_offset(power_index[2], window_select) == 6'd0;
    assign intake_last = tap_offset(power_index[2], window_select) == last_offset;

    logic window_clk;

    clock_gate u_window_gate (
        .clk(clk),
        .enable(rst || power_valid[2]),
        .test_enable(scan_en),
        .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (power_valid[2]) begin
            if (intake_first) begin
                window_sum <= {6'd0, window_power};
            end else begin
                window_sum <= window_sum + {6'd0, window_power};
            end
            window_index <= tap_window(power_index[2], window_select);
            window_antenna <= power_antenna[2];
            window_pass <= power_pass[2];
            window_end <= power_index[2] == 7'd127;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            window_ready <= 1'b0;
        end else begin
            window_ready <= power_valid[2] && intake_last;
        end
    end

    assign window_mean = over_width(window_sum, mean_shift);

    // Pass-1 end
    always_ff @(posedge clk) begin
        if (rst) begin
            p1_done <= 1'b0;
            p1_antenna <= 3'd0;
        end else begin
            p1_done <= window_ready && !window_pass && window_end;
            if (window_ready && !window_pass && window_end) begin
                p1_antenna <= window_antenna;
            end
        end
    end

    // Sum store
    // Pass 1 leaves S in each window, pass 2 leaves v2. Every entry has its own clock gate, which saves the
    // hold multiplexer on each of its bits.
    logic store_write;
    logic [37:0] store_data;
    logic [37:0] sum_entry [0:1][0:15];

    assign store_write = window_ready;
    assign store_data = window_pass ? window_mean : window_sum;

    for (genvar set = 0; set < 2; set++) begin : g_sum_set
        for (genvar window = 0; window < 16; window++) begin : g_sum_window
            logic entry_clk;
            logic [37:0] entry;

            clock_gate u_gate (
                .clk(clk),
                .enable(rst || (store_write && window_antenna[0] == 1'(set) && window_index == 4'(window))),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                entry <= store_data;
            end

            assign sum_entry[set][window] = entry;
        end
    end

    // Censor pass control
    logic c_issuing;
    logic [2:0] c_antenna_held;
    logic [5:0] c_word;
    logic [4:0] c_accepted;
    logic c_ready;
    logic c_go;

    // Reads of window w wait until the divider has taken window w - 1, so one sum register is enough.
    // c_ready holds that test for the coming cycle, so the egress credit path does not go through it.
    assign c_go = c_issuing && !odd_cycle && !word_valid && c_ready;

    // Reconstruction pass control
    logic r_issuing;
    logic [2:0] r_antenna_held;
    logic [5:0] r_word;
    logic [GROUP_BITS-1:0] r_group;
    logic r_go;

    assign r_go = r_issuing && odd_cycle;

    // Final pass control
    logic f_issuing;
    logic f_tap_phase;
    logic [2:0] f_antenna_held;
    logic [5:0] f_index;
    logic f_tap_go;
    logic f_noise_go;

    assign f_tap_go = f_issuing && f_tap_phase && odd_cycle && !r_go && result_credit;
    assign f_noise_go = f_issuing && !f_tap_phase && result_credit && !c_go && !r_go;
    assign result_issue = f_tap_go || f_noise_go;

    // Read request
    logic read_go;
    logic issue_valid;
    logic [1:0] issue_kind;
    logic [2:0] issue_antenna;
    logic [5:0] issue_word;
    logic issue_last;

    assign read_go = c_go || r_go || f_tap_go;
    assign issue_valid = read_go || f_noise_go;

    always_comb begin
        if (c_go) begin
            issue_kind = KIND_CENSOR;
            issue_antenna = c_antenna_held;
            issue_word = c_word;
            issue_last = 1'b0;
        end else if (r_go) begin
            issue_kind = KIND_RECON;
            issue_antenna = r_antenna_held;
            issue_word = r_word;
            issue_last = r_word == 6'd63 && r_group == GROUP_BITS'(GROUPS - 1);
        end else if (f_tap_phase) begin
            issue_kind = KIND_TAPS;
            issue_antenna = f_antenna_held;
            issue_word = f_index;
            issue_last = f_index == 6'd63;
        end else begin
            issue_kind = KIND_NOISE;
            issue_antenna = f_antenna_held;
            issue_word = f_index;
            issue_last = 1'b0;
        end
    end

    // Taps SRAMs
    logic [7:0] taps_address;
    logic [63:0] taps0_read_data;
    logic [63:0] taps1_read_data;

    assign taps_address = write_go ? word_address : {issue_antenna[1:0], issue_word};

    sram_256x64 #(
        .CAPTURE_GATE(1'b1),
        .WRITE_GATE(1'b1)
    ) u_taps0 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .enable((write_go && !word_macro) || (read_go && !issue_antenna[2])),
        .write(write_go),
        .address(taps_address),
        .write_data(word_data),
        .write_halves(2'b11),
        .read_data(taps0_read_data)
    );

    sram_256x64 #(
        .CAPTURE_GATE(1'b1),
        .WRITE_GATE(1'b1)
    ) u_taps1 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .enable((write_go && word_macro) || (read_go && issue_antenna[2])),
        .write(write_go),
        .address(taps_address),
        .write_data(word_data),
        .write_halves(2'b11),
        .read_data(taps1_read_data)
    );

    // Read tags in flight
    logic [2:0] flight_valid;
    logic [1:0] flight_kind [0:2];
    logic flight_macro [0:2];
    logic flight_bank [0:2];
    logic [5:0] flight_word [0:2];
    logic [3:0] flight_entry [0:2];
    logic flight_last [0:2];

    always_ff @(posedge clk) begin
        if (rst) begin
            flight_valid <= 3'b000;
        end else begin
            flight_valid <= {flight_valid[1:0], issue_valid};
        end
    end

    always_ff @(posedge clk) begin
        flight_kind[0] <= issue_kind;
        flight_macro[0] <= issue_antenna[2];
        flight_bank[0] <= issue_antenna[0];
        flight_word[0] <= issue_word;
        flight_entry[0] <= (issue_kind == KIND_NOISE) ? {issue_word[2:0], 1'b0} : tap_window({issue_word, 1'b0}, window_select);
        flight_last[0] <= issue_last;
        for (int stage = 1; stage < 3; stage++) begin
            flight_kind[stage] <= flight_kind[stage-1];
            flight_macro[stage] <= flight_macro[stage-1];
            flight_bank[stage] <= flight_bank[stage-1];
            flight_word[stage] <= flight_word[stage-1];
            flight_entry[stage] <= flight_entry[stage-1];
            flight_last[stage] <= flight_last[stage-1];
        end
    end

    // Read word
    // The two macros' capture registers sit at opposite ends of the taps row, so the selected word
    // is registered before it is squared.
    logic [63:0] read_word;

    assign read_word = flight_macro[2] ? taps1_read_data : taps0_read_data;

    // Read stages
    // Square (S): the read word, in one copy for the powers and one for the compare, and the store
    // entries. Product (S + 1): the squares and the reference. Powered (S + 2): powers and reference,
    // ready for the compare.
    logic square_valid;
    logic [1:0] square_kind;
    logic [5:0] square_word;
    logic square_last;
    logic [63:0] square_taps;
    logic [63:0] power_word;
    logic product_valid;
    logic [1:0] product_kind;
    logic [5:0] product_word;
    logic product_last;
    logic [63:0] product_taps;
    logic [31:0] product_reference;
    logic powered_valid;
    logic [1:0] powered_kind;
    logic [5:0] powered_word;
    logic powered_last;
    logic [63:0] powered_taps;
    logic [31:0] reference;
    logic [31:0] read_power0;
    logic [31:0] read_power1;
    logic [31:0] threshold_entry [0:1][0:15];

    always_ff @(posedge clk) begin
        if (rst) begin
            square_valid <= 1'b0;
            product_valid <= 1'b0;
            powered_valid <= 1'b0;
        end else begin
            square_valid <= flight_valid[2];
            product_valid <= square_valid;
            powered_valid <= product_valid;
        end
    end

    // Square stage gate
    logic square_clk;

    clock_gate u_square_gate (
        .clk(clk),
        .enable(rst || flight_valid[2]),
        .test_enable(scan_en),
        .gated_clk(square_clk)
    );

    always_ff @(posedge square_clk) begin
        square_kind <= flight_kind[2];
        square_word <= flight_word[2];
        square_last <= flight_last[2];
        square_taps <= read_word;
        power_word <= read_word;
    end

    // Product stage gate
    logic product_clk;

    clock_gate u_product_gate (
        .clk(clk),
        .enable(rst || square_valid),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_kind <= square_kind;
        product_word <= square_word;
        product_last <= square_last;
    end

    // Powered stage gate
    logic powered_clk;

    clock_gate u_powered_gate (
        .clk(clk),
        .enable(rst || product_valid),
        .test_enable(scan_en),
        .gated_clk(powered_clk)
    );

    always_ff @(posedge powered_clk) begin
        powered_kind <= product_kind;
        powered_word <= product_word;
        powered_last <= product_last;
        powered_taps <= product_taps;
        reference <= product_reference;
    end

    tap_power u_read_power0 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .square_enable(square_valid),
        .power_enable(product_valid),
        .tap_i(power_word[15:0]),
        .tap_q(power_word[31:16]),
        .power(read_power0)
    );

    tap_power u_read_power1 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .square_enable(square_valid),
        .power_enable(product_valid),
        .tap_i(power_word[47:32]),
        .tap_q(power_word[63:48]),
        .power(read_power1)
    );

    // Store reads
    // The sum store and the threshold banks are read in the square stage, by the entry that came with
    // the request. Their entries hold still from the issue of a pass's first read to its end. The two
    // arrays lie apart, so each has its own copy of the read select and its own read register. The sum
    // store gives the window sum for C or the even noise word, and the odd noise word.
    logic threshold_bank_select;
    logic [3:0] threshold_entry_select;
    logic [37:0] square_sum;
    logic [31:0] square_odd;
    logic [31:0] square_threshold;

    always_ff @(posedge clk) begin
        threshold_bank_select <= flight_bank[1];
        threshold_entry_select <= flight_entry[1];
    end

    // Store read gate
    logic store_read_clk;

    clock_gate u_store_read_gate (
        .clk(clk),
        .enable(rst || flight_valid[2]),
        .test_enable(scan_en),
        .gated_clk(store_read_clk)
    );

    always_ff @(posedge store_read_clk) begin
        square_sum <= sum_entry[flight_bank[2]][flight_entry[2]];
        square_odd <= sum_entry[flight_bank[2]][{flight_word[2][2:0], 1'b1}][31:0];
        square_threshold <= threshold_entry[threshold_bank_select][threshold_entry_select];
    end

    // Compare reference and noise words
    // C keeps a tap when W p <= S, which for an integer p is p <= S >> log2(W), so both compares are
    // 32 bits wide.
    always_ff @(posedge product_clk) begin
        if (square_kind == KIND_CENSOR) begin
            product_reference <= 32'(over_width(square_sum, reference_shift));
        end else begin
            product_reference <= square_threshold;
        end
        if (square_kind == KIND_NOISE) begin
            product_taps <= {square_odd, square_sum[31:0]};
        end else begin
            product_taps <= square_taps;
        end
    end

    // Compare
    // The powers and the reference come straight from registers, and the result is registered before it
    // selects the taps, so that this stage keeps its slack for a second compare.
    logic compare_valid;
    logic [1:0] compare_kind;
    logic [5:0] compare_word;
    logic compare_last;
    logic compare_keep0;
    logic compare_keep1;
    logic [63:0] compare_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= powered_valid;
        end
    end

    always_ff @(posedge clk) begin
        compare_kind <= powered_kind;
        compare_word <= powered_word;
        compare_last <= powered_last;
        if (powered_kind == KIND_CENSOR) begin
            compare_keep0 <= (read_power0 <= reference);
            compare_keep1 <= (read_power1 <= reference);
            compare_data <= {read_power1, read_power0};
        end else begin
            compare_keep0 <= (read_power0 >= reference);
            compare_keep1 <= (read_power1 >= reference);
            compare_data <= powered_taps;
        end
    end

    // Zeroing
    logic [31:0] kept0;
    logic [31:0] kept1;

    assign kept0 = compare_keep0 ? compare_data[31:0] : 32'd0;
    assign kept1 = compare_keep1 ? compare_data[63:32] : 32'd0;

    // Censored sums
    logic censor_word;
    logic censor_first;
    logic censor_last;
    logic [18:0] censor_low;
    logic [1:0] censor_carry;
    logic [18:0] censor_high;
    logic [20:0] censor_low_sum;
    logic [37:0] censor_sum;
    logic [6:0] censor_count;
    logic [1:0] censor_kept;
    logic censor_ready;
    logic [3:0] censor_window;
    logic divider_start;
    logic divider_busy;
    logic divider_done;
    logic [31:0] divider_quotient;
    logic [3:0] divider_window;

    assign censor_word = compare_valid && compare_kind == KIND_CENSOR;
    assign censor_first = tap_offset({compare_word, 1'b0}, window_select) == 6'd0;
    assign censor_last = tap_offset({compare_word, 1'b1}, window_select) == last_offset;
    assign censor_kept = {1'b0, compare_keep0} + {1'b0, compare_keep1};

    // The censored sum accumulates in two 19-bit halves. The carry out of the low half (0 to 2) is
    // added into the high half with the next word, and into the dividend as the divider takes it.
    assign censor_low_sum = {2'd0, censor_first ? 19'd0 : censor_low} + {2'd0, kept0[18:0]} + {2'd0, kept1[18:0]};

    // Censor sum gate, on the compare stage's valid
    logic censor_clk;

    clock_gate u_censor_gate (
        .clk(clk),
        .enable(rst || compare_valid),
        .test_enable(scan_en),
        .gated_clk(censor_clk)
    );

    always_ff @(posedge censor_clk) begin
        if (censor_word) begin
            censor_low <= censor_low_sum[18:0];
            censor_carry <= censor_low_sum[20:19];
            if (censor_first) begin
                censor_high <= {6'd0, kept0[31:19]} + {6'd0, kept1[31:19]};
                censor_count <= {5'd0, censor_kept};
            end else begin
                censor_high <= censor_high + {6'd0, kept0[31:19]} + {6'd0, kept1[31:19]} + {17'd0, censor_carry};
                censor_count <= censor_count + {5'd0, censor_kept};
            end
            censor_window <= tap_window({compare_word, 1'b0}, window_select);
        end
    end

    assign censor_sum = {censor_high + {17'd0, censor_carry}, censor_low};

    assign divider_start = censor_ready && !divider_busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            censor_ready <= 1'b0;
        end else if (censor_word && censor_last) begin
            censor_ready <= 1'b1;
        end else if (divider_start) begin
            censor_ready <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (divider_start) begin
            divider_window <= censor_window;
        end
    end

    window_divider u_divider (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .start(divider_start),
        .dividend(censor_sum),
        .divisor(censor_count),
        .busy(divider_busy),
        .done(divider_done),
        .quotient(divider_quotient)
    );

    // Threshold scaling
    // C and the pass-2 sums never run together, because P2(0) waits for R(7), so they share the multiplier.
    logic final_ready;
    logic scale_in_valid;
    logic [31:0] scale_in_estimate;
    logic [9:0] scale_in_tag;
    logic scale_out_valid;
    logic [31:0] scale_out_threshold;
    logic [9:0] scale_out_tag;
    logic scale_final;
    logic scale_bank;
    logic [3:0] scale_window;
    logic scale_last;
    logic [2:0] scale_antenna;
    logic bank_write;

    assign final_ready = window_ready && window_pass;
    assign scale_in_valid = divider_done || final_ready;

    always_comb begin
        if (divider_done) begin
            scale_in_estimate = divider_quotient;
            scale_in_tag = {1'b0, c_antenna_held, divider_window, divider_window == last_window, c_antenna_held[0]};
        end else begin
            scale_in_estimate = window_mean[31:0];
            scale_in_tag = {1'b1, window_antenna, window_index, window_end, window_antenna[0]};
        end
    end

    threshold_scale #(
        .TAG_WIDTH(10)
    ) u_scale (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .alpha(alpha),
        .in_valid(scale_in_valid),
        .in_estimate(scale_in_estimate),
        .in_tag(scale_in_tag),
        .out_valid(scale_out_valid),
        .out_threshold(scale_out_threshold),
        .out_tag(scale_out_tag)
    );

    assign scale_final = scale_out_tag[9];
    assign scale_antenna = scale_out_tag[8:6];
    assign scale_window = scale_out_tag[5:2];
    assign scale_last = scale_out_tag[1];
    assign scale_bank = scale_out_tag[0];
    assign bank_write = scale_out_valid;

    // Threshold banks
    for (genvar bank = 0; bank < 2; bank++) begin : g_threshold_bank
        for (genvar window = 0; window < 16; window++) begin : g_threshold_window
            logic entry_clk;
            logic [31:0] entry;

            clock_gate u_gate (
                .clk(clk),
                .enable(rst || (bank_write && scale_bank == 1'(bank) && scale_window == 4'(window))),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                entry <= scale_out_threshold;
            end

            assign threshold_entry[bank][window] = entry;
        end
    end

    // Estimate ends
    always_ff @(posedge clk) begin
        if (rst) begin
            c_done <= 1'b0;
            p2_done <= 1'b0;
            p2_antenna <= 3'd0;
        end else begin
            c_done <= scale_out_valid && !scale_final && scale_last;
            p2_done <= scale_out_valid && scale_final && scale_last;
            if (scale_out_valid && scale_final && scale_last) begin
                p2_antenna <= scale_antenna;
            end
        end
    end

    // Censor pass sequence
    logic [5:0] c_word_next;
    logic [4:0] c_accepted_next;

    always_comb begin
        c_word_next = c_word;
        c_accepted_next = c_accepted;
        if (c_start) begin
            c_word_next = 6'd0;
            c_accepted_next = 5'd0;
        end else begin
            if (c_go) begin
                c_word_next = c_word + 6'd1;
            end
            if (divider_start) begin
                c_accepted_next = c_accepted + 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            c_issuing <= 1'b0;
            c_word <= 6'd0;
            c_accepted <= 5'd0;
            c_ready <= 1'b0;
        end else begin
            c_word <= c_word_next;
            c_accepted <= c_accepted_next;
            c_ready <= {1'b0, tap_window({c_word_next, 1'b0}, window_select)} <= c_accepted_next;
            if (c_start) begin
                c_issuing <= 1'b1;
            end else if (c_go && c_word == 6'd63) begin
                c_issuing <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (c_start) begin
            c_antenna_held <= c_antenna;
        end
    end

    // Reconstruction pass sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            r_issuing <= 1'b0;
            r_word <= 6'd0;
            r_group <= '0;
            r_antenna_out <= 3'd0;
        end else begin
            if (r_start) begin
                r_issuing <= 1'b1;
                r_word <= 6'd0;
                r_group <= '0;
                r_antenna_out <= r_antenna;
            end else begin
                if (r_go) begin
                    r_word <= r_word + 6'd1;
                    if (r_word == 6'd63) begin
                        r_group <= r_group + 1'b1;
                        if (r_group == GROUP_BITS'(GROUPS - 1)) begin
                            r_issuing <= 1'b0;
                        end
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (r_start) begin
            r_antenna_held <= r_antenna;
        end
    end

    // Final pass sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            f_issuing <= 1'b0;
            f_tap_phase <= 1'b0;
            f_index <= 6'd0;
        end else begin
            if (f_start) begin
                f_issuing <= 1'b1;
                f_tap_phase <= 1'b0;
                f_index <= 6'd0;
            end else begin
                if (f_noise_go) begin
                    if (f_index[2:0] == last_noise_beat) begin
                        f_tap_phase <= 1'b1;
                        f_index <= 6'd0;
                    end else begin
                        f_index <= f_index + 6'd1;
                    end
                end
                if (f_tap_go) begin
                    f_index <= f_index + 6'd1;
                    if (f_index == 6'd63) begin
                        f_issuing <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (f_start) begin
            f_antenna_held <= f_antenna;
        end
    end

    // Kept taps to the reconstruction bank
    // A word gives two taps, and R reads only on odd cycles, so the second tap waits one cycle at most.
    logic recon_word;
    logic hold_valid;
    logic hold_last;
    logic [31:0] hold_tap;

    assign recon_word = compare_valid && compare_kind == KIND_RECON;

    always_ff @(posedge clk) begin
        if (rst) begin
            r_valid <= 1'b0;
            r_done <= 1'b0;
            hold_valid <= 1'b0;
            hold_last <= 1'b0;
        end else begin
            r_valid <= recon_word || hold_valid;
            r_done <= hold_valid && hold_last;
            hold_valid <= recon_word;
            hold_last <= recon_word && compare_last;
        end
    end

    // Kept tap gate, on the compare and hold valids
    logic recon_clk;

    clock_gate u_recon_gate (
        .clk(clk),
        .enable(rst || compare_valid || hold_valid),
        .test_enable(scan_en),
        .gated_clk(recon_clk)
    );

    always_ff @(posedge recon_clk) begin
        if (recon_word) begin
            {r_q, r_i} <= kept0;
            hold_tap <= kept1;
        end else begin
            {r_q, r_i} <= hold_tap;
        end
    end

    // Result beats
    logic result_word;

    assign result_word = compare_valid && (compare_kind == KIND_TAPS || compare_kind == KIND_NOISE);

    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            f_done <= 1'b0;
        end else begin
            result_valid <= result_word;
            f_done <= result_word && compare_last;
        end
    end

    // Result gate, on the compare stage's valid
    logic result_clk;

    clock_gate u_result_gate (
        .clk(clk),
        .enable(rst || compare_valid),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (compare_kind == KIND_NOISE) begin
            result_user <= 2'd1;
            result_data <= compare_data;
        end else begin
            result_user <= 2'd2;
            result_data <= {kept1, kept0};
        end
    end

    // Interlock checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            if (word_complete) begin
                assert (!word_valid || write_go)
                else $error("threshold_unit: pass-1 word buffer overrun");
            end
            if (p1_done) begin
                assert (!word_valid || word_address[5:0] != 6'd63)
                else $error("threshold_unit: pass-1 end before the last taps word was written");
            end
            if (c_start) begin
                assert (!c_issuing)
                else $error("threshold_unit: C started while C is reading");
            end
            if (r_start) begin
                assert (!r_issuing)
                else $error("threshold_unit: R started while R is reading");
            end
            if (f_start) begin
                assert (!f_issuing)
                else $error("threshold_unit: F started while F is reading");
            end
            if (store_write && c_issuing) begin
                assert (window_antenna[0] != c_antenna_held[0])
                else $error("threshold_unit: window sums written into the set that C is reading");
            end
            if (store_write && f_issuing) begin
                assert (window_antenna[0] != f_antenna_held[0])
                else $error("threshold_unit: window sums written into the set that F is sending");
            end
            if (bank_write && r_issuing) begin
                assert (scale_bank != r_antenna_held[0])
                else $error("threshold_unit: thresholds written into the bank that R is using");
            end
            if (bank_write && f_issuing) begin
                assert (scale_bank != f_antenna_held[0])
                else $error("threshold_unit: thresholds written into the bank that F is using");
            end
            if (censor_word && censor_first) begin
                assert (!censor_ready)
                else $error("threshold_unit: censored sum overwritten before the divider took it");
            end
            if (recon_word) begin
                assert (!hold_valid)
                else $error("threshold_unit: kept taps collide on the reconstruction stream");
            end
            if (scale_in_valid) begin
                assert (!(divider_done && final_ready))
                else $error("threshold_unit: C and pass-2 estimates meet at the multiplier");
            end
            if (final_ready) begin
                assert (window_mean[37:32] == 6'd0)
                else $error("threshold_unit: pass-2 estimate exceeds 32 bits");
            end
        end
    end

endmodule
