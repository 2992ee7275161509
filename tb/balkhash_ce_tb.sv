`timescale 1ns / 1ps

// Self-checking top-level testbench of balkhash_ce
module balkhash_ce_tb;

    localparam int CASE_BEATS = 1024;
    localparam int MAX_CASES = 32;
    localparam int MAX_VARIANTS = 64;
    localparam int MAX_EXPECTED = 32768;
    localparam int RESET_CYCLES = 16;
    localparam int SETTING_WINDOW = 80;
    localparam int RUN_LIMIT = 600000;
    localparam int SILENCE_LIMIT = 40000;

    // Core edges from a beat that breaks framing to FRAME_ERR set, with ENABLE at 0
    localparam int FRAME_ERROR_LATENCY = 2;

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_CTRL = 12'h004;
    localparam logic [11:0] ADDRESS_CONFIG = 12'h008;
    localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
    localparam logic [11:0] ADDRESS_SLOT_COUNT = 12'h010;
    localparam logic [11:0] ADDRESS_CODE = 12'h020;

    localparam int CODE_A = 1;
    localparam int CODE_B = 2;
    localparam int CODE_MINUS = 3;

    localparam int PACKET_NORMAL = 0;
    localparam int PACKET_LATE = 1;
    localparam int PACKET_EARLY = 2;
    localparam int PACKET_SINGLE = 3;

    // Case files
    logic [23:0] sample_memory [0:MAX_CASES*CASE_BEATS-1];
    logic [31:0] code_memory [0:63];
    logic [63:0] variant_memory [0:MAX_VARIANTS-1];
    logic [63:0] expected_memory [0:MAX_EXPECTED-1];
    int variant_total = 0;

    // Ports
    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    logic [23:0] s_smp_tdata = '0;
    logic s_smp_tvalid = 1'b0;
    logic s_smp_tlast = 1'b0;
    wire s_smp_tready;

    wire [63:0] m_res_tdata;
    wire [1:0] m_res_tuser;
    wire m_res_tvalid;
    wire m_res_tlast;
    logic m_res_tready = 1'b0;

    logic [11:0] s_axi_awaddr = '0;
    logic [2:0] s_axi_awprot = '0;
    logic s_axi_awvalid = 1'b0;
    wire s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0] s_axi_wstrb = '0;
    logic s_axi_wvalid = 1'b0;
    wire s_axi_wready;
    wire [1:0] s_axi_bresp;
    wire s_axi_bvalid;
    logic s_axi_bready = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic [2:0] s_axi_arprot = '0;
    logic s_axi_arvalid = 1'b0;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;
    logic s_axi_rready = 1'b0;

    balkhash_ce dut (
        .core_clk(core_clk),
        .axi_clk(axi_clk),
        .core_rst_n(core_rst_n),
        .axi_rst_n(axi_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .s_smp_tdata(s_smp_tdata),
        .s_smp_tvalid(s_smp_tvalid),
        .s_smp_tlast(s_smp_tlast),
        .s_smp_tready(s_smp_tready),
        .m_res_tdata(m_res_tdata),
        .m_res_tuser(m_res_tuser),
        .m_res_tvalid(m_res_tvalid),
        .m_res_tlast(m_res_tlast),
        .m_res_tready(m_res_tready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awprot(s_axi_awprot),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arprot(s_axi_arprot),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready)
    );

    // Run options
    string test_name = "workload";
    int unsigned seed = 1;
    real period_ns = 7.44;
    int lanes = 0;

    // Clocks: axi_clk toggles in the same time step as every core_clk rise
    longint cycle = 0;

    initial begin : clock_generator
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 7.44;
        end
        forever begin
            #(period_ns / 2.0);
            cycle = cycle + 1;
            axi_clk = cycle[0];
            core_clk = 1'b1;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    // Failures
    int error_count = 0;

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= 20) begin
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
        end
    endfunction

    initial begin : stop_on_error
        wait (error_count > 0);
        repeat (100) @(posedge core_clk);
        $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
        $finish;
    end

    initial begin : watchdog
        wait (cycle > RUN_LIMIT);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, RUN_LIMIT));
    end

    function automatic int unsigned random_step(input int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int unsigned mix(input int unsigned a, input int unsigned b);
        return random_step(random_step(a * 32'h9E3779B1 ^ b) + 32'h7F4A7C15);
    endfunction

    // Register model of the register domain
    logic [31:0] model_ctrl = 32'h0;
    logic [31:0] model_config = 32'h0000_2003;
    logic [31:0] model_code [0:7];

    typedef struct {
        longint at;
        int ksel;
        int alpha;
        int code;
    } setting_t;

    typedef struct {
        longint at;
        bit value;
    } flag_t;

    setting_t setting_history[$];
    flag_t frame_error_history[$];
    bit frame_error_model = 1'b0;

    function automatic int code_number();
        for (int number = 0; number < 8; number++) begin
            bit same = 1'b1;
            for (int word = 0; word < 8; word++) begin
                if (code_memory[8 * number + word] !== model_code[word]) begin
                    same = 1'b0;
                end
            end
            if (same) begin
                return number;
            end
        end
        return -1;
    endfunction

    function automatic void record_setting();
        setting_t entry;
        entry.at = cycle;
        entry.ksel = int'(model_config[1:0]);
        entry.alpha = int'(model_config[15:8]);
        entry.code = code_number();
        setting_history.push_back(entry);
    endfunction

    function automatic void record_frame_error(input bit value);
        flag_t entry;
        entry.at = cycle;
        entry.value = value;
        frame_error_history.push_back(entry);
        frame_error_model = value;
    endfunction

    function automatic void reset_register_model();
        model_ctrl = 32'h0;
        model_config = 32'h0000_2003;
        for (int word = 0; word < 8; word++) begin
            model_code[word] = 32'h0;
        end
        record_setting();
    endfunction

    function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                               input logic [3:0] strobe);
        logic [31:0] value = old_value;
        for (int lane = 0; lane < 4; lane++) begin
            if (strobe[lane]) begin
                value[8*lane +: 8] = data[8*lane +: 8];
            end
        end
        return value;
    endfunction

    function automatic void model_write(input logic [11:0] address, input logic [31:0] data,
                                        input logic [3:0] strobe);
        logic [31:0] merged;
        case (address[11:2])
            10'h001: begin
                merged = merge_bytes(model_ctrl, data, strobe);
                model_ctrl = {31'h0, merged[0]};
            end
            10'h002: begin
                merged = merge_bytes(model_config, data, strobe);
                model_config = {16'h0, merged[15:8], 6'h0, merged[1:0]};
                record_setting();
            end
            10'h003: begin
                if (data[1] && frame_error_model) begin
                    record_frame_error(1'b0);
                end
            end
            10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E, 10'h00F: begin
                model_code[address[4:2]] = merge_bytes(model_code[address[4:2]], data, strobe);
                record_setting();
            end
            default: begin
            end
        endcase
    endfunction

    function automatic logic [31:0] model_read(input logic [11:0] address);
        case (address[11:2])
            10'h000: return {16'hBA1C, 8'h01, 8'(lanes)};
            10'h001: return model_ctrl;
            10'h002: return model_config;
            10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E, 10'h00F:
                return model_code[address[4:2]];
            default: return 32'h0;
        endcase
    endfunction

    // Reset tracking. A pin is driven just after a core_clk edge, so the third
    // edge that samples it low is the first with the domain surely in reset.
    int core_low_edges = 0;
    int core_high_edges = 1000;
    int axi_low_edges = 0;
    int axi_high_edges = 1000;
    bit core_reset_took = 1'b0;
    bit axi_reset_took = 1'b0;
    bit core_ever_reset = 1'b0;
    bit axi_ever_reset = 1'b0;
    int axi_reset_count = 0;

    // Ingress prediction
    typedef struct {
        int case_number;
        bit optional;
    } slot_t;

    slot_t stored_slots[$];
    bit ingress_aligned = 1'b0;
    int ingress_count = 0;
    bit ingress_storing = 1'b0;
    bit ingress_uncertain = 1'b0;
    int ingress_case = 0;
    int ingress_start_beat = 0;
    bit enable_view = 1'b0;
    longint enable_uncertain_until = -1;
    int frame_errors = 0;

    function automatic void store_slot(input int case_number, input bit optional);
        slot_t entry;
        entry.case_number = case_number;
        entry.optional = optional;
        stored_slots.push_back(entry);
    endfunction

    function automatic void ingress_take(input int case_number, input int beat, input bit tlast);
        bit uncertain = cycle <= enable_uncertain_until;
        if (!ingress_aligned) begin
            if (tlast) begin
                ingress_aligned = 1'b1;
                ingress_count = 0;
            end
            return;
        end
        if (ingress_count == 0) begin
            ingress_storing = enable_view || uncertain;
            ingress_uncertain = uncertain;
            ingress_case = case_number;
            ingress_start_beat = beat;
        end
        if (uncertain) begin
            ingress_uncertain = 1'b1;
        end else if (!enable_view) begin
            ingress_storing = 1'b0;
        end
        if (tlast && ingress_count != CASE_BEATS - 1) begin
            record_frame_error(1'b1);
            frame_errors++;
            ingress_count = 0;
        end else if (ingress_count == CASE_BEATS - 1 && !tlast) begin
            record_frame_error(1'b1);
            frame_errors++;
            ingress_aligned = 1'b0;
            ingress_count = 0;
        end else if (ingress_count == CASE_BEATS - 1) begin
            if (ingress_storing) begin
                if (ingress_case != case_number || ingress_start_beat != 0 || beat != CASE_BEATS - 1) begin
                    fail($sformatf("bench stimulus: a stored slot spans case %0d beat %0d to case %0d beat %0d",
                                   ingress_case, ingress_start_beat, case_number, beat));
                end
                store_slot(ingress_case, ingress_uncertain);
            end
            ingress_count = 0;
        end else begin
            ingress_count++;
        end
    endfunction

    // Sample source
    typedef struct {
        int case_number;
        int length;
        int tlast_at;
    } packet_t;

    packet_t source_queue[$];
    int source_beat = 0;
    bit source_paused = 1'b0;
    int source_gap_percent = 0;
    bit source_bursts = 1'b0;
    int source_gap = 0;
    int source_burst_left = 0;
    int unsigned source_random = 1;
    longint source_tlast_edge = -1;
    int source_packets_sent = 0;
    int source_packets_queued = 0;
    int last_queued = 0;

    always @(posedge core_clk) begin : sample_source
        bit present;
        if (s_smp_tvalid && s_smp_tready) begin
            ingress_take(source_queue[0].case_number, source_beat, s_smp_tlast);
            if (s_smp_tlast) begin
                source_tlast_edge = cycle;
            end
            source_beat++;
            if (source_beat == source_queue[0].length) begin
                void'(source_queue.pop_front());
                source_beat = 0;
                source_packets_sent++;
            end
        end

        if (!(s_smp_tvalid && !s_smp_tready)) begin
            present = source_queue.size() > 0 && !source_paused;
            if (present && source_gap > 0) begin
                source_gap--;
                present = 1'b0;
            end else if (present) begin
                source_random = random_step(source_random);
                if (source_bursts && source_burst_left == 0) begin
                    source_burst_left = 32 + int'(source_random % 65);
                    source_gap = 4 + int'((source_random >> 8) % 37);
                    present = 1'b0;
                end else if (int'(source_random % 100) < source_gap_percent) begin
                    source_gap = int'((source_random >> 8) % 6);
                    present = 1'b0;
                end
            end
            if (present) begin
                if (source_burst_left > 0) begin
                    source_burst_left--;
                end
                s_smp_tdata <= sample_memory[source_queue[0].case_number * CASE_BEATS + source_beat % CASE_BEATS];
                s_smp_tlast <= source_beat == source_queue[0].tlast_at;
                s_smp_tvalid <= 1'b1;
            end else begin
                s_smp_tvalid <= 1'b0;
                s_smp_tlast <= 1'b0;
            end
        end
    end

    function automatic void queue_packet(input int case_number, input int kind, input int tlast_at = 0);
        packet_t entry;
        entry.case_number = case_number;
        case (kind)
            PACKET_LATE: begin
                entry.length = tlast_at + 1;
                entry.tlast_at = tlast_at;
            end
            PACKET_EARLY: begin
                entry.length = tlast_at + 1;
                entry.tlast_at = tlast_at;
            end
            PACKET_SINGLE: begin
                entry.length = 1;
                entry.tlast_at = 0;
            end
            default: begin
                entry.length = CASE_BEATS;
                entry.tlast_at = CASE_BEATS - 1;
            end
        endcase
        source_queue.push_back(entry);
        last_queued = source_packets_queued;
        source_packets_queued++;
    endfunction

    // Result checker
    int candidate_variant[4];
    int candidate_ksel[4];
    bit candidate_alive[4];
    int candidate_count = 0;
    bit packet_open = 1'b0;
    bit packet_unchecked = 1'b0;
    int packet_beat = 0;
    int packet_case = 0;
    int slot_number_expected = 0;
    int headers_seen = 0;
    int packets_done = 0;
    longint header_times[$];
    longint last_result_edge = 0;
    logic [1:0] last_user = 2'd0;

    function automatic int find_variant(input int case_number, input int code, input int ksel, input int alpha);
        for (int variant = 0; variant < variant_total; variant++) begin
            if (int'(variant_memory[variant][31:24]) == case_number && int'(variant_memory[variant][23:16]) == code
                    && int'(variant_memory[variant][15:8]) == ksel && int'(variant_memory[variant][7:0]) == alpha) begin
                return variant;
            end
        end
        return -1;
    endfunction

    function automatic int packet_payload(input int ksel);
        return 8 * ((2 << ksel) / 2 + 64) + 36;
    endfunction

    function automatic string beat_name(input int ksel, input int index);
        int windows = 2 << ksel;
        int block = windows / 2 + 64;
        if (index >= 8 * block) begin
            return $sformatf("covariance entry %0d", index - 8 * block);
        end else if (index % block < windows / 2) begin
            return $sformatf("antenna %0d noise beat %0d", index / block, index % block);
        end else begin
            return $sformatf("antenna %0d tap beat %0d", index / block, index % block - windows / 2);
        end
    endfunction

    function automatic void start_packet(input logic [63:0] header);
        slot_t slot;
        setting_t setting;
        bit frame_error_allowed [2];
        longint low = cycle - SETTING_WINDOW;
        int last_before;

        headers_seen++;
        header_times.push_back(cycle);
        packet_open = 1'b1;
        packet_unchecked = 1'b1;
        packet_beat = 1;
        candidate_count = 0;

        if (header[15:0] != 16'(slot_number_expected)) begin
            fail($sformatf("header %h: slot number %0d, expected %0d", header, header[15:0], slot_number_expected));
        end
        slot_number_expected++;
        if (header[39:32] != 8'(lanes)) begin
            fail($sformatf("header %h: lane count %0d, ID says %0d", header, header[39:32], lanes));
        end
        if (header[23:18] != 0 || header[63:41] != 0) begin
            fail($sformatf("header %h: reserved bits set", header));
        end

        // FRAME_ERR values held at any time in the window before the header
        frame_error_allowed[0] = 1'b0;
        frame_error_allowed[1] = 1'b0;
        last_before = -1;
        foreach (frame_error_history[index]) begin
            if (frame_error_history[index].at <= low) begin
                last_before = index;
            end else if (frame_error_history[index].at <= cycle) begin
                frame_error_allowed[frame_error_history[index].value] = 1'b1;
            end
        end
        if (last_before >= 0) begin
            frame_error_allowed[frame_error_history[last_before].value] = 1'b1;
        end else begin
            frame_error_allowed[0] = 1'b1;
        end
        if (!frame_error_allowed[header[40]]) begin
            fail($sformatf("header %h: FRAME_ERR %0d, expected %0d", header, header[40], !header[40]));
        end

        if (stored_slots.size() == 0) begin
            fail($sformatf("unexpected packet with header %h: no slot is stored", header));
            return;
        end
        slot = stored_slots.pop_front();
        packet_case = slot.case_number;

        // Settings in effect at any time in the window before the header
        last_before = -1;
        foreach (setting_history[index]) begin
            if (setting_history[index].at <= low) begin
                last_before = index;
            end
        end
        foreach (setting_history[index]) begin
            if (index >= last_before && setting_history[index].at <= cycle) begin
                setting = setting_history[index];
                if (setting.ksel == int'(header[17:16]) && setting.alpha == int'(header[31:24])
                        && candidate_count < 4) begin
                    int variant = find_variant(slot.case_number, setting.code, setting.ksel, setting.alpha);
                    if (variant < 0) begin
                        fail($sformatf("bench data: no expected packet for case %0d code %0d KSEL %0d ALPHA %h",
                                       slot.case_number, setting.code, setting.ksel, setting.alpha));
                    end else begin
                        bit known = 1'b0;
                        for (int other = 0; other < candidate_count; other++) begin
                            if (candidate_variant[other] == variant) begin
                                known = 1'b1;
                            end
                        end
                        if (!known) begin
                            candidate_variant[candidate_count] = variant;
                            candidate_ksel[candidate_count] = setting.ksel;
                            candidate_alive[candidate_count] = 1'b1;
                            candidate_count++;
                        end
                    end
                end
            end
        end
        if (candidate_count == 0) begin
            fail($sformatf("header %h of slot %0d (case %0d): KSEL %0d and ALPHA %h were not the configuration in effect",
                           header, slot_number_expected - 1, slot.case_number, header[17:16], header[31:24]));
            return;
        end
        packet_unchecked = 1'b0;
    endfunction

    function automatic void check_payload(input logic [63:0] data, input logic [1:0] user, input bit last);
        int index = packet_beat - 1;
        int alive = 0;
        string report = "";
        for (int candidate = 0; candidate < candidate_count; candidate++) begin
            if (candidate_alive[candidate]) begin
                int ksel = candidate_ksel[candidate];
                int windows = 2 << ksel;
                int block = windows / 2 + 64;
                int length = packet_payload(ksel);
                int base = int'(variant_memory[candidate_variant[candidate]][63:32]);
                logic [1:0] expected_user;
                if (index >= 8 * block) begin
                    expected_user = 2'd3;
                end else if (index % block < windows / 2) begin
                    expected_user = 2'd1;
                end else begin
                    expected_user = 2'd2;
                end
                if (index >= length) begin
                    candidate_alive[candidate] = 1'b0;
                    if (report == "") begin
                        report = $sformatf("beat %0d past the end of a %0d-beat packet", index + 1, length + 1);
                    end
                end else if (data !== expected_memory[base + index] || user !== expected_user
                             || last !== (index == length - 1)) begin
                    candidate_alive[candidate] = 1'b0;
                    if (report == "") begin
                        report = $sformatf("beat %0d, %s: got %h user %0d last %0d, expected %h user %0d last %0d",
                                           index + 1, beat_name(ksel, index), data, user, last,
                                           expected_memory[base + index], expected_user, index == length - 1);
                    end
                end else begin
                    alive++;
                end
            end
        end
        if (alive == 0) begin
            fail($sformatf("slot %0d (case %0d) %s", slot_number_expected - 1, packet_case, report));
            packet_unchecked = 1'b1;
        end
    endfunction

    function automatic void take_result(input logic [63:0] data, input logic [1:0] user, input bit last);
        last_result_edge = cycle;
        last_user = user;
        if (user == 2'd0) begin
            if (packet_open) begin
                fail($sformatf("header %h arrived after beat %0d of slot %0d, whose packet is not finished",
                               data, packet_beat - 1, slot_number_expected - 1));
            end
            start_packet(data);
        end else if (!packet_open) begin
            fail($sformatf("beat %h user %0d outside a packet", data, user));
            return;
        end else begin
            if (!packet_unchecked) begin
                check_payload(data, user, last);
            end
            packet_beat++;
        end
        if (last) begin
            packet_open = 1'b0;
            packets_done++;
        end
    endfunction

    // Result sink, with optional single-cycle stalls
    bit sink_stalls = 1'b0;
    int stalled_key = -1;

    function automatic bit stall_wanted(input int packet, input int index);
        if (packet <= 2) begin
            return (index + packet) % 2 == 0;
        end
        return mix(seed + 17, packet * 4096 + index) % 3 == 0;
    endfunction

    // Beats are judged only once the first core reset has acted, because a
    // netlist starts from random register values
    always @(posedge core_clk) begin : result_sink
        int key;
        if (core_ever_reset && m_res_tvalid && m_res_tready) begin
            take_result(m_res_tdata, m_res_tuser, m_res_tlast);
        end
        key = packet_open ? headers_seen * 4096 + packet_beat : (headers_seen + 1) * 4096;
        if (m_res_tvalid && !m_res_tready) begin
            stalled_key = key;
        end
        if (sink_stalls) begin
            m_res_tready <= !(stall_wanted(key / 4096, key % 4096) && stalled_key != key);
        end else begin
            m_res_tready <= 1'b1;
        end
    end

    // Core reset effects and the stream checks
    logic [63:0] held_data = '0;
    logic [1:0] held_user = '0;
    logic held_last = 1'b0;
    bit held = 1'b0;

    function automatic void core_reset_effects();
        stored_slots.delete();
        ingress_aligned = 1'b0;
        ingress_count = 0;
        packet_open = 1'b0;
        packet_unchecked = 1'b0;
        slot_number_expected = 0;
        if (frame_error_model) begin
            record_frame_error(1'b0);
        end
    endfunction

    always @(posedge core_clk) begin : core_domain_checks
        bit in_reset;
        if (!core_rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
        end else begin
            if (core_high_edges == 0) begin
                core_reset_took = core_low_edges >= 3;
            end
            core_high_edges++;
            core_low_edges = 0;
        end
        if (core_low_edges == 3) begin
            core_ever_reset = 1'b1;
            core_reset_effects();
        end
        in_reset = core_low_edges >= 3 || (core_low_edges == 0 && core_high_edges <= 2 && core_reset_took);

        if (in_reset && s_smp_tvalid && s_smp_tready) begin
            fail("s_smp_tready high while the core is in reset");
        end
        if (in_reset && m_res_tvalid) begin
            fail("m_res_tvalid high while the core is in reset");
        end

        if (held && core_rst_n && !in_reset) begin
            if (!m_res_tvalid || m_res_tdata !== held_data || m_res_tuser !== held_user || m_res_tlast !== held_last) begin
                fail($sformatf("m_res changed while stalled: %h user %0d last %0d became valid %0d %h user %0d last %0d",
                               held_data, held_user, held_last, m_res_tvalid, m_res_tdata, m_res_tuser, m_res_tlast));
            end
        end
        held = m_res_tvalid && !m_res_tready && core_rst_n && !in_reset;
        held_data = m_res_tdata;
        held_user = m_res_tuser;
        held_last = m_res_tlast;

        if (core_ever_reset && axi_ever_reset) begin
            if ($isunknown({s_smp_tready, m_res_tvalid})) begin
                fail("unknown value on s_smp_tready or m_res_tvalid");
            end
            if (m_res_tvalid && $isunknown({m_res_tdata, m_res_tuser, m_res_tlast})) begin
                fail("unknown value on a valid result beat");
            end
            if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
                fail("unknown value on an AXI handshake output");
            end
        end
    end

    // AXI4-Lite slave checks
    int write_addresses = 0;
    int write_data = 0;
    int write_responses = 0;
    int read_addresses = 0;
    int read_responses = 0;
    bit b_held = 1'b0;
    bit r_held = 1'b0;
    logic [1:0] b_held_response = '0;
    logic [31:0] r_held_data = '0;
    logic [1:0] r_held_response = '0;

    always @(posedge axi_clk) begin : axi_checks
        bit in_reset;
        if (!axi_rst_n) begin
            axi_low_edges++;
            axi_high_edges = 0;
        end else begin
            if (axi_high_edges == 0) begin
                axi_reset_took = axi_low_edges >= 3;
            end
            axi_high_edges++;
            axi_low_edges = 0;
        end
        if (axi_low_edges == 3) begin
            axi_ever_reset = 1'b1;
        end
        // The AXI handshake outputs may be flops that the synchronized reset
        // clears on the third edge, so they are checked from the fourth.
        in_reset = axi_low_edges >= 4 || (axi_low_edges == 0 && axi_high_edges <= 2 && axi_reset_took);

        if (!axi_rst_n || in_reset) begin
            if (in_reset && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
                fail($sformatf("AXI handshake output high in reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                               s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
            end
            write_addresses = 0;
            write_data = 0;
            write_responses = 0;
            read_addresses = 0;
            read_responses = 0;
            b_held = 1'b0;
            r_held = 1'b0;
        end else begin
            if (b_held && (!s_axi_bvalid || s_axi_bresp !== b_held_response)) begin
                fail("s_axi_bvalid or s_axi_bresp changed before s_axi_bready");
            end
            if (r_held && (!s_axi_rvalid || s_axi_rdata !== r_held_data || s_axi_rresp !== r_held_response)) begin
                fail("s_axi_rvalid, s_axi_rdata or s_axi_rresp changed before s_axi_rready");
            end
            if (s_axi_bvalid && write_responses >= (write_addresses < write_data ? write_addresses : write_data)) begin
                fail("s_axi_bvalid without an accepted write at an earlier edge");
            end
            if (s_axi_rvalid && read_responses >= read_addresses) begin
                fail("s_axi_rvalid without an accepted read at an earlier edge");
            end
            if (s_axi_bvalid && s_axi_bresp != 2'b00) begin
                fail($sformatf("write response %0d, expected OKAY", s_axi_bresp));
            end
            if (s_axi_rvalid && s_axi_rresp != 2'b00) begin
                fail($sformatf("read response %0d, expected OKAY", s_axi_rresp));
            end
            if (s_axi_awvalid && s_axi_awready) begin
                write_addresses++;
            end
            if (s_axi_wvalid && s_axi_wready) begin
                write_data++;
            end
            if (s_axi_bvalid && s_axi_bready) begin
                write_responses++;
            end
            if (s_axi_arvalid && s_axi_arready) begin
                read_addresses++;
            end
            if (s_axi_rvalid && s_axi_rready) begin
                read_responses++;
            end
            b_held = s_axi_bvalid && !s_axi_bready;
            b_held_response = s_axi_bresp;
            r_held = s_axi_rvalid && !s_axi_rready;
            r_held_data = s_axi_rdata;
            r_held_response = s_axi_rresp;
        end
    end

    // AXI4-Lite master
    int write_address_delay = 0;
    int write_data_delay = 0;
    int response_delay = 0;
    int unsigned master_random = 7;
    longint write_accept_edge = -1;
    longint read_accept_edge = -1;

    // Script processes sample the DUT at a clock edge and drive a quarter period
    // later. Verilator resumes a task waiting on an edge before the design's
    // flops update, and a value driven there would be taken on the same edge.
    task automatic settle();
        #(period_ns / 4.0);
    endtask

    task automatic step();
        @(posedge core_clk);
        settle();
    endtask

    task automatic axi_step();
        @(posedge axi_clk);
        settle();
    endtask

    // A request waiting for the end of an AXI reset is presented in the first
    // axi_clk cycle after the release.
    task automatic wait_axi_ready_to_start();
        forever begin
            if (!axi_rst_n) begin
                wait (axi_rst_n);
                if (axi_clk) begin
                    return;
                end
            end
            axi_step();
            if (axi_rst_n) begin
                return;
            end
        end
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output bit completed);
        bit address_done = 1'b0;
        bit data_done = 1'b0;
        int edges = 0;
        int resets;
        completed = 1'b0;
        wait_axi_ready_to_start();
        resets = axi_reset_count;
        master_random = random_step(master_random);
        s_axi_awaddr = address;
        s_axi_awprot = 3'(master_random);
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_awvalid = write_address_delay == 0;
        s_axi_wvalid = write_data_delay == 0;
        forever begin
            @(posedge axi_clk);
            edges++;
            if (axi_reset_count != resets) begin
                settle();
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                return;
            end
            if (s_axi_awvalid && s_axi_awready) begin
                address_done = 1'b1;
            end
            if (s_axi_wvalid && s_axi_wready) begin
                data_done = 1'b1;
            end
            if (address_done && data_done) begin
                break;
            end
            if (edges > 200) begin
                fail($sformatf("write of %h to %h not accepted", data, address));
                settle();
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                return;
            end
            settle();
            s_axi_awvalid = !address_done && edges >= write_address_delay;
            s_axi_wvalid = !data_done && edges >= write_data_delay;
        end
        write_accept_edge = cycle;
        model_write(address, data, strobe);
        settle();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;

        edges = 0;
        s_axi_bready = response_delay == 0;
        forever begin
            @(posedge axi_clk);
            edges++;
            if (axi_reset_count != resets) begin
                settle();
                s_axi_bready = 1'b0;
                return;
            end
            if (s_axi_bvalid && s_axi_bready) begin
                break;
            end
            if (edges > 200) begin
                fail($sformatf("no response to the write of %h to %h", data, address));
                settle();
                s_axi_bready = 1'b0;
                return;
            end
            settle();
            s_axi_bready = edges >= response_delay;
        end
        settle();
        s_axi_bready = 1'b0;
        completed = 1'b1;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit completed);
        int edges = 0;
        int resets;
        completed = 1'b0;
        data = '0;
        wait_axi_ready_to_start();
        resets = axi_reset_count;
        master_random = random_step(master_random);
        s_axi_araddr = address;
        s_axi_arprot = 3'(master_random >> 4);
        s_axi_arvalid = 1'b1;
        forever begin
            @(posedge axi_clk);
            edges++;
            if (axi_reset_count != resets) begin
                settle();
                s_axi_arvalid = 1'b0;
                return;
            end
            if (s_axi_arvalid && s_axi_arready) begin
                break;
            end
            if (edges > 200) begin
                fail($sformatf("read of %h not accepted", address));
                settle();
                s_axi_arvalid = 1'b0;
                return;
            end
        end
        read_accept_edge = cycle;
        settle();
        s_axi_arvalid = 1'b0;

        edges = 0;
        s_axi_rready = response_delay == 0;
        forever begin
            @(posedge axi_clk);
            edges++;
            if (axi_reset_count != resets) begin
                settle();
                s_axi_rready = 1'b0;
                return;
            end
            if (s_axi_rvalid && s_axi_rready) begin
                data = s_axi_rdata;
                break;
            end
            if (edges > 200) begin
                fail($sformatf("no response to the read of %h", address));
                settle();
                s_axi_rready = 1'b0;
                return;
            end
            settle();
            s_axi_rready = edges >= response_delay;
        end
        settle();
        s_axi_rready = 1'b0;
        completed = 1'b1;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe = 4'hF);
        bit completed;
        axi_write(address, data, strobe, completed);
        if (!completed) begin
            fail($sformatf("write of %h to %h did not complete", data, address));
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        bit completed;
        axi_read(address, data, completed);
        if (!completed) begin
            fail($sformatf("read of %h did not complete", address));
        end
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("register %h read %h, expected %h (mask %h)", address, data, expected, mask));
        end
    endtask

    // Beats can wait in the ingress behind the correlator's SRAM reads, so a
    // framing error may show some hundreds of cycles after its beat transferred.
    task automatic expect_frame_error_soon();
        logic [31:0] data = '0;
        longint start = cycle;
        while (cycle - start < 4 * pass_cycles()) begin
            read_register(ADDRESS_STATUS, data);
            if (data[1]) begin
                return;
            end
            wait_cycles(16);
        end
        fail($sformatf("FRAME_ERR still 0 %0d cycles after a framing error", cycle - start));
    endtask

    task automatic expect_model(input logic [11:0] address);
        expect_register(address, model_read(address));
    endtask

    // Script helpers
    task automatic wait_cycles(input int count);
        repeat (count) step();
    endtask

    task automatic wait_headers(input int count, input int limit = 40000);
        longint start = cycle;
        while (headers_seen < count) begin
            step();
            if (cycle - start > limit) begin
                fail($sformatf("waited %0d cycles for header %0d; %0d seen", limit, count, headers_seen));
                return;
            end
        end
    endtask

    task automatic wait_source_empty(input int limit = 40000);
        longint start = cycle;
        while (source_queue.size() > 0 || s_smp_tvalid) begin
            step();
            if (cycle - start > limit) begin
                fail($sformatf("source stuck for %0d cycles at beat %0d of case %0d", limit, source_beat,
                               source_queue[0].case_number));
                return;
            end
        end
    endtask

    // Waits until packet number `index` of the source has sent `beat` beats
    task automatic wait_source_position(input int index, input int beat, input int limit = 40000);
        longint start = cycle;
        while (source_packets_sent < index || (source_packets_sent == index && source_beat < beat)) begin
            step();
            if (cycle - start > limit) begin
                fail($sformatf("source did not reach beat %0d of packet %0d", beat, index));
                return;
            end
        end
        if (source_packets_sent > index) begin
            fail($sformatf("bench timing: source packet %0d ended before beat %0d could be caught", index, beat));
        end
    endtask

    task automatic wait_drained(input int limit = 60000);
        longint start = cycle;
        while (stored_slots.size() > 0 || packet_open || source_queue.size() > 0 || s_smp_tvalid) begin
            step();
            if (cycle - start > limit) begin
                fail($sformatf("not drained after %0d cycles: %0d slots stored, packet open %0d at beat %0d, %0d source packets",
                               limit, stored_slots.size(), packet_open, packet_beat, source_queue.size()));
                return;
            end
        end
        wait_cycles(20);
    endtask

    task automatic pause_source();
        source_paused = 1'b1;
        step();
        while (s_smp_tvalid) begin
            step();
        end
    endtask

    task automatic set_enable(input bit value);
        bit was_paused = source_paused;
        pause_source();
        write_register(ADDRESS_CTRL, {31'h0, value});
        wait_cycles(8);
        enable_view = value;
        if (!value) begin
            stored_slots.delete();
        end
        source_paused = was_paused;
    endtask

    task automatic load_code(input int number);
        for (int word = 0; word < 8; word++) begin
            write_register(ADDRESS_CODE + 12'(4 * word), code_memory[8 * number + word]);
        end
    endtask

    task automatic apply_setting(input int code, input int ksel, input int alpha);
        if (code_number() != code) begin
            load_code(code);
        end
        write_register(ADDRESS_CONFIG, {16'h0, 8'(alpha), 6'h0, 2'(ksel)});
    endtask

    task automatic pulse_reset(input bit core, input bit axi, input int length = RESET_CYCLES);
        if (core) begin
            core_rst_n = 1'b0;
        end
        if (axi) begin
            axi_rst_n = 1'b0;
            axi_reset_count++;
            reset_register_model();
            enable_view = 1'b0;
            enable_uncertain_until = cycle + 12;
            foreach (stored_slots[index]) begin
                stored_slots[index].optional = 1'b1;
            end
        end
        wait_cycles(length);
        if (core) begin
            core_rst_n = 1'b1;
        end
        if (axi) begin
            axi_rst_n = 1'b1;
        end
    endtask

    function automatic void drop_optional_slots();
        slot_t kept[$];
        foreach (stored_slots[index]) begin
            if (!stored_slots[index].optional) begin
                kept.push_back(stored_slots[index]);
            end
        end
        stored_slots = kept;
    endfunction

    function automatic int pass_cycles();
        return 1024 * ((128 + lanes - 1) / lanes);
    endfunction

    task automatic realign();
        if (!ingress_aligned) begin
            queue_packet(0, PACKET_SINGLE);
            wait_source_empty();
            wait_cycles(4);
        end
    endtask

    // Two one-beat packets set FRAME_ERR and leave the ingress aligned, whether
    // or not an early s_smp_tlast also realigns on itself.
    task automatic raise_frame_error();
        if (!model_ctrl[0]) begin
            set_enable(1'b1);
        end
        realign();
        queue_packet(1, PACKET_SINGLE);
        queue_packet(2, PACKET_SINGLE);
        wait_source_empty();
        wait_cycles(8);
    endtask

    typedef struct {
        int case_number;
        int code;
        int ksel;
        int alpha;
    } plan_t;

    plan_t plan[$];

    function automatic void plan_slot(input int case_number, input int code, input int ksel, input int alpha);
        plan_t entry;
        entry.case_number = case_number;
        entry.code = code;
        entry.ksel = ksel;
        entry.alpha = alpha;
        plan.push_back(entry);
    endfunction

    // Each slot's setting is written while the slot before it runs
    task automatic run_plan(input bit storm_before_last = 1'b0);
        int first = headers_seen;
        apply_setting(plan[0].code, plan[0].ksel, plan[0].alpha);
        set_enable(1'b1);
        foreach (plan[index]) begin
            queue_packet(plan[index].case_number, PACKET_NORMAL);
        end
        for (int slot = 0; slot < plan.size(); slot++) begin
            wait_headers(first + slot + 1);
            if (slot + 1 < plan.size()) begin
                if (storm_before_last && slot + 2 == plan.size()) begin
                    config_storm(plan[slot + 1].code, plan[slot + 1].ksel, plan[slot + 1].alpha);
                end else begin
                    apply_setting(plan[slot + 1].code, plan[slot + 1].ksel, plan[slot + 1].alpha);
                end
            end
        end
        wait_drained();
    endtask

    // CONFIG writes alternating between two settings across a slot start
    int storm_alternate_ksel = 1;
    int storm_alternate_alpha = 8'h18;

    task automatic config_storm(input int code, input int ksel, input int alpha);
        int headers = headers_seen;
        int count = 0;
        if (code_number() != code) begin
            load_code(code);
        end
        while (!(packet_open && last_user == 2'd3)) begin
            step();
        end
        while (headers_seen == headers && count < 4000) begin
            if (count % 2 == 0) begin
                write_register(ADDRESS_CONFIG, {16'h0, 8'(storm_alternate_alpha), 6'h0, 2'(storm_alternate_ksel)});
            end else begin
                write_register(ADDRESS_CONFIG, {16'h0, 8'(alpha), 6'h0, 2'(ksel)});
            end
            count++;
        end
        $display("config storm: %0d CONFIG writes across the slot start", count);
    endtask

    task automatic finish_run();
        wait_drained();
        if (stored_slots.size() != 0) begin
            fail($sformatf("%0d stored slots never came out", stored_slots.size()));
        end
        wait_cycles(50);
        if (error_count == 0) begin
            $display("run %s: %0d packets, %0d headers, %0d frame errors, %0d cycles", test_name, packets_done,
                     headers_seen, frame_errors, cycle);
            $display("BENCH PASS");
            $finish;
        end
    endtask

    // Runs
    task automatic run_workload();
        longint worst = 0;
        int limit = 8000 + 192000 / lanes;
        for (int index = 0; index < 5; index++) begin
            plan_slot(index, CODE_A, 3, 8'h20);
        end
        run_plan();
        if (header_times.size() != 5) begin
            fail($sformatf("%0d headers in the workload, expected 5", header_times.size()));
        end
        for (int index = 1; index < header_times.size(); index++) begin
            longint interval = header_times[index] - header_times[index - 1];
            $display("slot %0d to %0d: %0d cycles", index - 1, index, interval);
            if (interval > worst) begin
                worst = interval;
            end
        end
        $display("FIGURE lanes %0d", lanes);
        $display("FIGURE slot_cycles %0d", worst);
        if (worst > limit) begin
            fail($sformatf("slot period %0d cycles exceeds the limit of %0d", worst, limit));
        end
    endtask

    task automatic run_windows();
        plan_slot(6, CODE_B, 0, 8'h10);
        plan_slot(7, CODE_B, 1, 8'h28);
        plan_slot(8, CODE_A, 2, 8'h08);
        plan_slot(9, CODE_A, 3, 8'h40);
        run_plan(1'b1);
    endtask

    task automatic run_strong_path();
        plan_slot(10, CODE_A, 2, 8'hFF);
        plan_slot(11, CODE_A, 3, 8'hFF);
        plan_slot(12, CODE_A, 1, 8'hFF);
        run_plan();
    endtask

    task automatic run_saturation();
        plan_slot(13, CODE_A, 2, 8'h00);
        plan_slot(14, CODE_MINUS, 3, 8'h10);
        plan_slot(14, CODE_MINUS, 1, 8'hFF);
        run_plan();
    endtask

    // Samples of the next slot arrive in bursts while the covariance runs
    task automatic run_stalls();
        int covariance_start = pass_cycles() + 900;
        sink_stalls = 1'b1;
        source_gap_percent = 20;
        apply_setting(CODE_A, 3, 8'h20);
        set_enable(1'b1);
        queue_packet(0, PACKET_NORMAL);
        queue_packet(1, PACKET_NORMAL);
        wait_headers(2);
        source_gap_percent = 5;
        source_bursts = 1'b1;
        for (int index = 2; index < 4; index++) begin
            wait_cycles(covariance_start);
            queue_packet(index, PACKET_NORMAL);
            wait_headers(index + 1);
        end
        wait_drained();
    endtask

    task automatic check_core_status_cleared();
        expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFE);
        expect_register(ADDRESS_SLOT_COUNT, 32'h0);
        expect_model(ADDRESS_CTRL);
        expect_model(ADDRESS_CONFIG);
        expect_model(ADDRESS_CODE + 12'h1C);
    endtask

    task automatic run_core_reset();
        logic [31:0] data;
        int first;
        apply_setting(CODE_A, 3, 8'h20);
        set_enable(1'b1);
        queue_packet(4, PACKET_LATE, 1027);
        queue_packet(0, PACKET_NORMAL);
        queue_packet(1, PACKET_NORMAL);
        first = last_queued;
        queue_packet(2, PACKET_NORMAL);
        queue_packet(3, PACKET_NORMAL);
        queue_packet(5, PACKET_NORMAL);

        // Mid-slot, while the next slot's samples stream in, with AXI traffic
        // during the reset
        wait_headers(1);
        wait_source_position(first, 300);
        fork
            pulse_reset(1'b1, 1'b0);
            begin
                wait_cycles(4);
                read_register(ADDRESS_CONFIG, data);
                write_register(ADDRESS_CODE + 12'h1C, model_code[7]);
            end
        join
        wait_cycles(3);
        check_core_status_cleared();

        // Mid-packet, with a slot stored and a beat waiting at the source
        wait_headers(2);
        while (!(packet_open && packet_beat > 100)) begin
            step();
        end
        pulse_reset(1'b1, 1'b0);
        if (!s_smp_tvalid) begin
            fail("bench timing: no beat was waiting at the source across the core reset");
        end
        wait_cycles(3);
        check_core_status_cleared();
        queue_packet(1, PACKET_NORMAL);
        wait_drained();
        expect_register(ADDRESS_SLOT_COUNT, 32'd1);
        expect_register(ADDRESS_STATUS, 32'h0);
        if (headers_seen != 3) begin
            fail($sformatf("%0d packets in the core reset run, expected 3", headers_seen));
        end
    endtask

    bit traffic_stop = 1'b0;

    task automatic background_traffic();
        logic [31:0] data;
        bit completed;
        while (!traffic_stop) begin
            fork
                axi_read(ADDRESS_CONFIG, data, completed);
                axi_write(ADDRESS_CODE + 12'h1C, model_code[7], 4'hF, completed);
            join
            if (!traffic_stop) begin
                axi_read(ADDRESS_STATUS, data, completed);
            end
        end
    endtask

    task automatic run_axi_reset();
        logic [31:0] data;
        bit read_done;
        bit write_done;
        int offset = int'(mix(seed, 3) % 24);
        int index;
        apply_setting(CODE_A, 1, 8'h30);
        set_enable(1'b1);
        queue_packet(0, PACKET_NORMAL);
        queue_packet(1, PACKET_NORMAL);
        queue_packet(2, PACKET_NORMAL);

        // Reset in the middle of slot 0 and of AXI traffic
        wait_headers(1);
        while (stored_slots.size() == 0 && packet_open) begin
            step();
        end
        wait_cycles(300);
        if (stored_slots.size() != 1 || !packet_open) begin
            fail($sformatf("bench timing: %0d slots stored before the AXI reset, expected 1", stored_slots.size()));
        end
        traffic_stop = 1'b0;
        fork
            background_traffic();
            begin
                wait_cycles(offset + 20);
                axi_step();
                traffic_stop = 1'b1;
                pulse_reset(1'b0, 1'b1);
            end
        join

        // A read and a write presented in the first cycle after the release
        fork
            axi_read(ADDRESS_CONFIG, data, read_done);
            axi_write(ADDRESS_CONFIG, 32'h0000_2003, 4'hF, write_done);
        join
        if (!read_done || !write_done) begin
            fail("access in the first cycle after the AXI reset did not complete");
        end
        if (data !== 32'h0000_2003) begin
            fail($sformatf("CONFIG read %h after the AXI reset, expected 00002003", data));
        end
        expect_register(ADDRESS_CTRL, 32'h0);
        for (int word = 0; word < 8; word++) begin
            expect_register(ADDRESS_CODE + 12'(4 * word), 32'h0);
        end
        wait_cycles(40);
        drop_optional_slots();

        // Re-enable in the middle of a packet: the packet after it is the first stored
        wait_source_empty();
        queue_packet(3, PACKET_NORMAL);
        index = last_queued;
        queue_packet(4, PACKET_NORMAL);
        wait_source_position(index, 400);
        set_enable(1'b1);
        wait_drained();
        if (headers_seen != 2) begin
            fail($sformatf("%0d packets in the AXI reset run, expected 2", headers_seen));
        end
    endtask

    // reset_offsets
    int kinds_core [3] = '{0, 1, 1};
    int kinds_axi [3] = '{1, 0, 1};
    string kind_names [3] = '{"AXI", "core", "both"};
    bit offset_covered [int];

    // A slot that starts in spite of the AXI reset is cut by a core reset after
    // its header, which shows KSEL and ALPHA. The two trials nearest the offset
    // where slots begin to start also wait for antenna 0, whose beats show the
    // code as well.
    int full_checks_left = 2;

    task automatic reset_trial_slot(input int kind, input int offset, input longint lead);
        int headers = headers_seen;
        int index;
        longint planned;
        longint fall;
        realign();
        if (kinds_axi[kind] || model_ctrl[0] == 1'b0) begin
            apply_setting(CODE_B, 0, 8'h48);
            set_enable(1'b1);
        end
        queue_packet(7, PACKET_NORMAL);
        index = last_queued;
        wait_source_position(index, 1000);
        planned = cycle + lead;
        while (cycle < planned + longint'(offset)) begin
            step();
        end
        fall = cycle;
        pulse_reset(kinds_core[kind], kinds_axi[kind]);
        wait_cycles(40);
        drop_optional_slots();
        wait_source_empty();
        if (source_tlast_edge <= fall && source_tlast_edge != planned) begin
            fail($sformatf("bench timing: last sample at %0d, planned for %0d", source_tlast_edge, planned));
        end
        offset_covered[int'(fall - planned)] = 1'b1;
        if (headers_seen == headers) begin
            full_checks_left = 2;
        end else if (packet_open && full_checks_left > 0) begin
            int antenna_beats = 1 + (2 << candidate_ksel[0]) / 2 + 64;
            longint start = cycle;
            full_checks_left--;
            while (packet_open && packet_beat <= antenna_beats && cycle - start < 40000) begin
                step();
            end
        end
        if (packet_open) begin
            pulse_reset(1'b1, 1'b0);
            wait_cycles(4);
        end
    endtask

    task automatic reset_trial_write(input int kind, input int offset, input bit enable_write);
        bit completed = 1'b0;
        longint release_edge = 0;
        logic [31:0] data;

        if (enable_write) begin
            if (model_ctrl[0]) begin
                set_enable(1'b0);
            end
        end else begin
            raise_frame_error();
            expect_register(ADDRESS_STATUS, 32'h2, 32'h2);
        end
        axi_step();
        write_accept_edge = -1;
        fork
            begin
                if (offset < 0) begin
                    wait_cycles(-offset);
                end
                axi_write(enable_write ? ADDRESS_CTRL : ADDRESS_STATUS, enable_write ? 32'h1 : 32'h2, 4'hF, completed);
            end
            begin
                if (offset > 0) begin
                    wait_cycles(offset);
                end
                pulse_reset(kinds_core[kind], kinds_axi[kind]);
                release_edge = cycle;
            end
        join
        wait_cycles(8);

        if (!kinds_axi[kind] && !completed) begin
            fail($sformatf("write cut by a core reset alone (offset %0d)", offset));
        end
        if (enable_write) begin
            read_register(ADDRESS_CTRL, data);
            if (data !== model_ctrl) begin
                fail($sformatf("%s reset %0d cycles after a CTRL write: ENABLE %0d, expected %0d (write accepted %0d, reset released %0d, completed %0d)",
                               kind_names[kind], offset, data[0], model_ctrl[0], write_accept_edge, release_edge, completed));
            end
            enable_view = model_ctrl[0];
            if (kinds_axi[kind] && completed && write_accept_edge > release_edge && model_ctrl[0] != 1'b1) begin
                fail("bench model: ENABLE written after the AXI reset but modelled as 0");
            end
        end else begin
            read_register(ADDRESS_STATUS, data);
            if ((kinds_core[kind] || completed) && data[1] !== 1'b0) begin
                fail($sformatf("%s reset %0d cycles after a W1C of FRAME_ERR: bit still set (write completed %0d)",
                               kind_names[kind], offset, completed));
            end
            if (data[1] !== frame_error_model) begin
                record_frame_error(data[1]);
            end
        end
        if (kinds_axi[kind]) begin
            expect_register(ADDRESS_CONFIG, 32'h0000_2003);
        end
        wait_cycles(4);
    endtask

    task automatic run_reset_offsets();
        longint lead;
        longint calibration;
        int first = -3;
        int last;
        int index;

        // Calibration: last sample to header with nothing else going on, and
        // the lead from beat 1000 to the last beat
        apply_setting(CODE_B, 0, 8'h48);
        set_enable(1'b1);
        queue_packet(6, PACKET_NORMAL);
        index = last_queued;
        wait_source_position(index, 1000);
        lead = cycle;
        wait_headers(1);
        calibration = header_times[0] - source_tlast_edge;
        lead = source_tlast_edge - lead;
        $display("reset_offsets: header %0d cycles after the last sample, which is %0d cycles after beat 1000",
                 calibration, lead);
        wait_drained();
        last = int'(calibration) + 2;

        for (int kind = 0; kind < 3; kind++) begin
            offset_covered.delete();
            full_checks_left = 2;
            for (int offset = first - 1; offset <= last + 1; offset++) begin
                reset_trial_slot(kind, offset, lead);
                if (error_count > 0) begin
                    return;
                end
            end
            for (int offset = first; offset <= last; offset++) begin
                if (!offset_covered.exists(offset)) begin
                    fail($sformatf("%s reset never fell %0d cycles after the last sample was due", kind_names[kind], offset));
                end
            end
            $display("reset_offsets: %s reset at every offset from %0d to %0d cycles after the last sample was due",
                     kind_names[kind], first, last);
        end

        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = -6; offset <= 14; offset++) begin
                reset_trial_write(kind, offset, 1'b0);
                reset_trial_write(kind, offset, 1'b1);
                if (error_count > 0) begin
                    return;
                end
            end
            $display("reset_offsets: %s reset at every offset from -6 to 14 cycles around a FRAME_ERR and a CTRL write",
                     kind_names[kind]);
        end

        // The block still works
        realign();
        apply_setting(CODE_B, 0, 8'h48);
        set_enable(1'b1);
        queue_packet(6, PACKET_NORMAL);
        wait_drained();
    endtask

    // registers
    task automatic collision(input logic [11:0] address, input logic [31:0] new_value, input int read_offset,
                             inout int same_edge);
        logic [31:0] old_value = model_read(address);
        logic [31:0] data;
        bit read_done;
        bit write_done;
        longint write_edge;
        longint read_edge;
        axi_step();
        fork
            axi_write(address, new_value, 4'hF, write_done);
            begin
                if (read_offset > 0) begin
                    repeat (read_offset) axi_step();
                end
                axi_read(address, data, read_done);
            end
        join
        write_edge = write_accept_edge;
        read_edge = read_accept_edge;
        if (read_edge == write_edge) begin
            same_edge++;
            if (data !== old_value) begin
                fail($sformatf("read and write of %h on one edge: read %h, expected the old value %h", address, data,
                               old_value));
            end
        end else if (read_edge < write_edge) begin
            if (data !== old_value) begin
                fail($sformatf("read of %h before its write: %h, expected %h", address, data, old_value));
            end
        end else if (read_edge >= write_edge + 4) begin
            if (data !== new_value) begin
                fail($sformatf("read of %h two cycles after its write: %h, expected %h", address, data, new_value));
            end
        end else if (data !== old_value && data !== new_value) begin
            fail($sformatf("read of %h just after its write: %h, neither %h nor %h", address, data, old_value,
                           new_value));
        end
    endtask

    task automatic run_registers();
        logic [31:0] data;
        int same_edge = 0;
        bit results [int];
        bit expected;
        logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC};
        logic [31:0] id_value = {16'hBA1C, 8'h01, 8'(lanes)};

        // Reset values
        expect_register(ADDRESS_ID, id_value);
        expect_register(ADDRESS_CTRL, 32'h0);
        expect_register(ADDRESS_CONFIG, 32'h0000_2003);
        expect_register(ADDRESS_STATUS, 32'h0);
        expect_register(ADDRESS_SLOT_COUNT, 32'h0);
        for (int word = 0; word < 8; word++) begin
            expect_register(ADDRESS_CODE + 12'(4 * word), 32'h0);
        end

        // Unmapped addresses and ignored address bits
        foreach (unmapped[index]) begin
            write_register(unmapped[index], 32'hFFFF_FFFF);
            expect_register(unmapped[index], 32'h0);
        end
        expect_register(ADDRESS_CONFIG, 32'h0000_2003);
        expect_register(12'h001, id_value);
        expect_register(12'h003, id_value);
        write_register(12'h00A, 32'h0000_5501);
        expect_register(ADDRESS_CONFIG, 32'h0000_5501);
        expect_register(12'h00B, 32'h0000_5501);
        write_register(12'h023, 32'h1234_5678);
        expect_register(ADDRESS_CODE, 32'h1234_5678);

        // Byte strobes and read-only fields
        write_register(ADDRESS_CONFIG, 32'hFFFF_FFFF, 4'b0001);
        expect_register(ADDRESS_CONFIG, 32'h0000_5503);
        write_register(ADDRESS_CONFIG, 32'h0000_A700, 4'b0010);
        expect_register(ADDRESS_CONFIG, 32'h0000_A703);
        write_register(ADDRESS_CONFIG, 32'hFFFF_0000, 4'b1100);
        expect_register(ADDRESS_CONFIG, 32'h0000_A703);
        write_register(ADDRESS_CONFIG, 32'hFFFF_FFFF, 4'b0000);
        expect_register(ADDRESS_CONFIG, 32'h0000_A703);
        write_register(ADDRESS_CODE + 12'h0C, 32'h1122_3344);
        write_register(ADDRESS_CODE + 12'h0C, 32'hAABB_CCDD, 4'b0101);
        expect_register(ADDRESS_CODE + 12'h0C, 32'h11BB_33DD);
        write_register(ADDRESS_CODE + 12'h0C, 32'h0000_EE00, 4'b0010);
        expect_register(ADDRESS_CODE + 12'h0C, 32'h11BB_EEDD);
        write_register(ADDRESS_CTRL, 32'hFFFF_FFFF, 4'b0000);
        expect_register(ADDRESS_CTRL, 32'h0);
        write_register(ADDRESS_CTRL, 32'hFFFF_FFFE);
        expect_register(ADDRESS_CTRL, 32'h0);
        write_register(ADDRESS_ID, 32'h0000_0000);
        expect_register(ADDRESS_ID, id_value);
        write_register(ADDRESS_STATUS, 32'hFFFF_FFFD);
        expect_register(ADDRESS_STATUS, 32'h0);
        write_register(ADDRESS_SLOT_COUNT, 32'hFFFF_FFFF);
        expect_register(ADDRESS_SLOT_COUNT, 32'h0);

        // Either channel first, and responses held by the master
        write_address_delay = 3;
        write_register(ADDRESS_CODE + 12'h10, 32'hCAFE_0001);
        write_address_delay = 0;
        write_data_delay = 3;
        write_register(ADDRESS_CODE + 12'h14, 32'hCAFE_0002);
        write_data_delay = 0;
        response_delay = 4;
        expect_register(ADDRESS_CODE + 12'h10, 32'hCAFE_0001);
        write_register(ADDRESS_CODE + 12'h18, 32'hCAFE_0003);
        response_delay = 0;
        expect_register(ADDRESS_CODE + 12'h14, 32'hCAFE_0002);
        expect_register(ADDRESS_CODE + 12'h18, 32'hCAFE_0003);

        // A read and a write of one register together
        for (int offset = 0; offset < 4; offset++) begin
            collision(ADDRESS_CONFIG, 32'h0000_1000 * 32'(offset + 1) + 32'(offset), offset, same_edge);
            collision(ADDRESS_CODE + 12'h14, 32'h5A5A_0000 + 32'(offset), offset, same_edge);
        end
        if (same_edge == 0) begin
            fail("no read and write of one register were ever accepted on one edge");
        end
        $display("registers: %0d reads accepted on the edge of their write", same_edge);

        // FRAME_ERR is set by a framing error, kept by a write of 0 and cleared by a W1C
        raise_frame_error();
        expect_register(ADDRESS_STATUS, 32'h2);
        write_register(ADDRESS_STATUS, 32'h0);
        expect_register(ADDRESS_STATUS, 32'h2);
        write_register(ADDRESS_STATUS, 32'h2);
        expect_register(ADDRESS_STATUS, 32'h0);

        // W1C against a framing error at every offset, at both core phases. With
        // ENABLE at 0 the ingress takes every beat at once, so the error lands a
        // fixed number of edges after its beat.
        set_enable(1'b0);
        for (int offset = -10; offset <= 10; offset++) begin
            bit completed;
            realign();
            write_register(ADDRESS_STATUS, 32'h2);
            axi_step();
            fork
                begin
                    if (offset < 0) begin
                        wait_cycles(-offset);
                    end
                    axi_write(ADDRESS_STATUS, 32'h2, 4'hF, completed);
                end
                begin
                    if (offset > 0) begin
                        wait_cycles(offset);
                    end
                    queue_packet(3, PACKET_SINGLE);
                end
            join
            wait_source_empty();
            wait_cycles(6);
            read_register(ADDRESS_STATUS, data);
            record_frame_error(data[1]);
            results[int'(source_tlast_edge - write_accept_edge)] = data[1];
            write_register(ADDRESS_STATUS, 32'h2);
            queue_packet(4, PACKET_SINGLE);
            wait_source_empty();
            wait_cycles(4);
        end
        set_enable(1'b1);

        // The W1C acts at the first core edge after its accept edge and loses to
        // an error at that edge, so the error is kept when its beat came at most
        // FRAME_ERROR_LATENCY - 1 edges before the accept edge
        $display("registers: beat edge minus W1C accept edge, and FRAME_ERR after both:");
        for (int offset = -64; offset <= 64; offset++) begin
            if (!results.exists(offset)) begin
                continue;
            end
            $display("  %0d: %0d", offset, results[offset]);
            expected = offset >= 1 - FRAME_ERROR_LATENCY;
            if (results[offset] != expected) begin
                fail($sformatf("framing error beat at %0d cycles from the accept edge of a W1C: FRAME_ERR %0d, expected %0d",
                               offset, results[offset], expected));
            end
        end
        if (!results.exists(-FRAME_ERROR_LATENCY) || !results.exists(1 - FRAME_ERROR_LATENCY)) begin
            fail("the W1C and framing-error sweep missed the two offsets around the edge where the W1C acts");
        end

        // BUSY and SLOT_COUNT around one slot
        realign();
        wait_cycles(10);
        write_register(ADDRESS_STATUS, 32'h2);
        apply_setting(CODE_A, 3, 8'h20);
        queue_packet(0, PACKET_NORMAL);
        wait_headers(headers_seen + 1);
        expect_register(ADDRESS_STATUS, 32'h1);
        expect_register(ADDRESS_SLOT_COUNT, 32'h0);
        wait_drained();
        expect_register(ADDRESS_STATUS, 32'h0);
        expect_register(ADDRESS_SLOT_COUNT, 32'h1);
    endtask

    task automatic run_framing();
        int index;
        apply_setting(CODE_A, 3, 8'h20);
        set_enable(1'b1);

        // A late tlast between two good packets
        queue_packet(0, PACKET_NORMAL);
        queue_packet(4, PACKET_LATE, 1027);
        queue_packet(1, PACKET_NORMAL);
        wait_source_empty();
        expect_frame_error_soon();
        wait_headers(2);
        write_register(ADDRESS_STATUS, 32'h2);
        expect_register(ADDRESS_STATUS, 32'h0, 32'h2);

        // An early tlast, then ENABLE cleared in one packet and set in the next.
        // The packet after the early tlast is dropped by either reading of the
        // realignment rule, because ENABLE falls inside it.
        queue_packet(5, PACKET_EARLY, 700);
        wait_source_empty();
        expect_frame_error_soon();
        queue_packet(4, PACKET_NORMAL);
        index = last_queued;
        queue_packet(5, PACKET_NORMAL);
        queue_packet(2, PACKET_NORMAL);
        wait_source_position(index, 300);
        set_enable(1'b0);
        wait_source_position(index + 1, 400);
        set_enable(1'b1);
        wait_headers(3);

        // A stored slot is dropped when ENABLE is cleared
        queue_packet(4, PACKET_NORMAL);
        wait_source_empty();
        wait_cycles(20);
        if (stored_slots.size() != 1) begin
            fail($sformatf("bench timing: %0d slots stored, expected 1", stored_slots.size()));
        end
        set_enable(1'b0);
        wait_drained();
        set_enable(1'b1);

        // ENABLE cleared and set again inside one packet still drops it
        queue_packet(5, PACKET_NORMAL);
        index = last_queued;
        queue_packet(3, PACKET_NORMAL);
        wait_source_position(index, 300);
        set_enable(1'b0);
        wait_source_position(index, 600);
        set_enable(1'b1);
        wait_drained();
        if (headers_seen != 4) begin
            fail($sformatf("%0d packets in the framing run, expected 4", headers_seen));
        end
    endtask

    // Main sequence
    initial begin : main
        logic [31:0] id;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        source_random = seed * 2 + 1;
        master_random = seed * 4 + 3;
        for (int index = 0; index < MAX_VARIANTS; index++) begin
            variant_memory[index] = '1;
        end
        $readmemh("tests/cases/samples.hex", sample_memory);
        $readmemh("tests/cases/codes.hex", code_memory);
        $readmemh("tests/cases/variants.hex", variant_memory);
        $readmemh("tests/cases/expected.hex", expected_memory);
        while (variant_total < MAX_VARIANTS && variant_memory[variant_total] !== '1) begin
            variant_total++;
        end
        if (variant_total == 0) begin
            fail("no expected packets in tests/cases/variants.hex");
        end
        for (int word = 0; word < 8; word++) begin
            model_code[word] = 32'h0;
        end
        record_setting();
        record_frame_error(1'b0);

        // Both resets from time 0 for the minimum length
        wait_cycles(RESET_CYCLES);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        wait_cycles(4);

        read_register(ADDRESS_ID, id);
        lanes = int'(id[7:0]);
        if (id[31:8] !== 24'hBA1C01 || lanes < 8 || lanes > 128) begin
            fail($sformatf("ID reads %h", id));
            lanes = 32;
        end
        $display("run %s, seed %0d, period %0.3f ns, %0d lanes", test_name, seed, period_ns, lanes);

        // After a core reset the ingress waits for a tlast before it stores
        realign();

        case (test_name)
            "workload": run_workload();
            "windows": run_windows();
            "strong_path": run_strong_path();
            "stalls": run_stalls();
            "core_reset": run_core_reset();
            "axi_reset": run_axi_reset();
            "reset_offsets": run_reset_offsets();
            "registers": run_registers();
            "saturation": run_saturation();
            "framing": run_framing();
            default: fail($sformatf("unknown run %s", test_name));
        endcase
        finish_run();
    end

    // Silence watchdog: slots are stored but no result beat comes out
    initial begin : silence_watchdog
        forever begin
            wait_cycles(1000);
            if ((stored_slots.size() > 0 || packet_open) && cycle - last_result_edge > SILENCE_LIMIT) begin
                fail($sformatf("no result beat for %0d cycles with %0d slots stored", SILENCE_LIMIT,
                               stored_slots.size()));
                last_result_edge = cycle;
            end
        end
    end

endmodule
