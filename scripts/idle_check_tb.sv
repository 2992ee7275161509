`timescale 1ns / 1ps

// One workload slot, then an idle stretch in which the clock gates must stay shut
module idle_check_tb;

    localparam real CORE_PERIOD_NS = 7.44;
    localparam real AXI_DELAY_NS = 0.1;
    localparam int RESET_CYCLES = 16;
    localparam int CASE_BEATS = 1024;
    localparam int CODE_A = 1;
    localparam int KSEL = 3;
    localparam logic [7:0] ALPHA = 8'h20;
    localparam int RESULT_BEATS = 1 + 8 * ((1 << (KSEL + 1)) / 2 + 64) + 36;
    localparam int RESULT_LIMIT = 60000;
    localparam int HANDSHAKE_LIMIT = 32;

    // Idle stretch after the last result beat, in core_clk cycles
    localparam int SETTLE_CYCLES = 64;
    localparam int IDLE_CYCLES = 1024;
    localparam int ACCESS_AT = 512;

    localparam logic [11:0] ADDRESS_CTRL = 12'h004;
    localparam logic [11:0] ADDRESS_CONFIG = 12'h008;
    localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
    localparam logic [11:0] ADDRESS_CODE = 12'h020;

    localparam int MAX_CASES = 16;

    logic [23:0] sample_memory [0:MAX_CASES*CASE_BEATS-1];
    logic [31:0] code_memory [0:31];

    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    wire [15:0] scan_out;

    logic [23:0] s_smp_tdata = '0;
    logic s_smp_tvalid = 1'b0;
    logic s_smp_tlast = 1'b0;
    wire s_smp_tready;
    wire [63:0] m_res_tdata;
    wire [1:0] m_res_tuser;
    wire m_res_tvalid;
    wire m_res_tlast;

    logic [11:0] s_axi_awaddr = '0;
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
    logic s_axi_arvalid = 1'b0;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;
    logic s_axi_rready = 1'b0;

    // Functional mode, receiver always ready
    balkhash_ce dut (
        .core_clk(core_clk),
        .axi_clk(axi_clk),
        .core_rst_n(core_rst_n),
        .axi_rst_n(axi_rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out),
        .s_smp_tdata(s_smp_tdata),
        .s_smp_tvalid(s_smp_tvalid),
        .s_smp_tlast(s_smp_tlast),
        .s_smp_tready(s_smp_tready),
        .m_res_tdata(m_res_tdata),
        .m_res_tuser(m_res_tuser),
        .m_res_tvalid(m_res_tvalid),
        .m_res_tlast(m_res_tlast),
        .m_res_tready(1'b1),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awprot(3'd0),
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
        .s_axi_arprot(3'd0),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready)
    );

    // Every clock gate of the netlist counts its output edges by phase.
    bind sg13g2_slgcp_1 idle_gate_monitor monitor (.GCLK(GCLK));

    // Clocks
    // axi_clk rises 0.1 ns after every second core_clk edge, inside the
    // interface window, so that gate-level runs have no race between them.
    always begin
        #(CORE_PERIOD_NS / 2.0);
        core_clk = ~core_clk;
    end

    initial begin
        #(AXI_DELAY_NS);
        forever begin
            #(CORE_PERIOD_NS / 2.0);
            axi_clk = 1'b1;
            #(CORE_PERIOD_NS);
            axi_clk = 1'b0;
            #(CORE_PERIOD_NS / 2.0);
        end
    end

    // Phases that the gate monitors count in: 1 settle, 2 idle, 3 register access
    int phase = 0;
    event report;
    int failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("FAIL idle check: %s", message);
    endtask

    // Register access
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        int waited = 0;
        @(negedge axi_clk);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        while ((s_axi_awvalid || s_axi_wvalid) && waited < HANDSHAKE_LIMIT) begin
            @(posedge axi_clk);
            if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
            if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
            @(negedge axi_clk);
            waited++;
        end
        while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
            @(negedge axi_clk);
            waited++;
        end
        @(negedge axi_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        if (waited >= HANDSHAKE_LIMIT) begin
            fail($sformatf("write to 0x%03h got no response in %0d axi_clk cycles", address, HANDSHAKE_LIMIT));
        end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        int waited = 0;
        @(negedge axi_clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        while (s_axi_arvalid && waited < HANDSHAKE_LIMIT) begin
            @(posedge axi_clk);
            if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
            @(negedge axi_clk);
            waited++;
        end
        while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
            @(negedge axi_clk);
            waited++;
        end
        data = s_axi_rdata;
        @(negedge axi_clk);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        if (waited >= HANDSHAKE_LIMIT) begin
            fail($sformatf("read of 0x%03h got no response in %0d axi_clk cycles", address, HANDSHAKE_LIMIT));
        end
    endtask

    // Sample stream: beats change a quarter period after the edge that takes them
    task automatic send_beat(input logic [23:0] data, input bit last);
        int waited = 0;
        s_smp_tdata = data;
        s_smp_tlast = last;
        s_smp_tvalid = 1'b1;
        forever begin
            @(posedge core_clk);
            if (s_smp_tready === 1'b1) break;
            waited++;
            if (waited > RESULT_LIMIT) begin
                fail("sample stream not ready");
                break;
            end
        end
        #(CORE_PERIOD_NS / 4.0);
        s_smp_tvalid = 1'b0;
        s_smp_tlast = 1'b0;
    endtask

    // Result stream
    int result_beats = 0;
    int unknown_beats = 0;
    bit result_done = 1'b0;

    always @(posedge core_clk) begin
        if (m_res_tvalid === 1'b1) begin
            result_beats++;
            if ($isunknown({m_res_tdata, m_res_tuser, m_res_tlast})) unknown_beats++;
            if (m_res_tlast === 1'b1) result_done = 1'b1;
        end
    end

    string samples_file;
    string codes_file;
    string vcd_file;

    initial begin : stimulus
        logic [31:0] status;
        realtime window_start;
        int waited;
        if (!$value$plusargs("samples=%s", samples_file) || !$value$plusargs("codes=%s", codes_file)
                || !$value$plusargs("vcd=%s", vcd_file)) begin
            $fatal(1, "idle check: +samples, +codes and +vcd are needed");
        end
        $readmemh(samples_file, sample_memory);
        $readmemh(codes_file, code_memory);
        if ($isunknown(sample_memory[CASE_BEATS - 1]) || $isunknown(code_memory[8 * CODE_A])) begin
            $fatal(1, "idle check: case files not read");
        end
        // Resets, released between core_clk edges
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (8) @(posedge core_clk);

        // Workload setting, then ENABLE
        for (int word = 0; word < 8; word++) begin
            axi_write(ADDRESS_CODE + 12'(4 * word), code_memory[8 * CODE_A + word]);
        end
        axi_write(ADDRESS_CONFIG, {16'h0, ALPHA, 6'h0, 2'(KSEL)});
        axi_write(ADDRESS_CTRL, 32'h1);
        repeat (8) @(posedge core_clk);

        // After reset the ingress discards up to its first tlast, then one
        // whole slot of workload case 0
        #(CORE_PERIOD_NS / 4.0);
        send_beat(sample_memory[0], 1'b1);
        for (int beat = 0; beat < CASE_BEATS; beat++) begin
            send_beat(sample_memory[beat], beat == CASE_BEATS - 1);
        end
        $display("slot sent at %0.2f ns", $realtime);

        waited = 0;
        while (!result_done && waited < RESULT_LIMIT) begin
            @(posedge core_clk);
            waited++;
        end
        if (!result_done) begin
            fail($sformatf("no last result beat within %0d cycles", RESULT_LIMIT));
        end
        $display("last result beat at %0.2f ns, %0d beats", $realtime, result_beats);
        if (result_beats != RESULT_BEATS) begin
            fail($sformatf("%0d result beats, expected %0d", result_beats, RESULT_BEATS));
        end
        if (unknown_beats > 0) begin
            fail($sformatf("%0d result beats with unknown bits", unknown_beats));
        end

        // Settle, then the idle window with one register write in it
        phase = 1;
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD_NS / 4.0);
        phase = 2;
        window_start = $realtime;
        $dumpfile(vcd_file);
        $dumpvars(1, dut);
        repeat (ACCESS_AT) @(posedge core_clk);
        phase = 3;
        axi_write(ADDRESS_CONFIG, {16'h0, ALPHA, 6'h0, 2'(KSEL)});
        repeat (2) @(posedge axi_clk);
        #(CORE_PERIOD_NS / 4.0);
        phase = 2;
        repeat (IDLE_CYCLES - ACCESS_AT) @(posedge core_clk);
        #(CORE_PERIOD_NS / 4.0);
        $dumpoff;
        $dumpflush;
        phase = 0;
        $display("idle window from %0d ps to %0d ps", longint'(window_start * 1000.0), longint'($realtime * 1000.0));

        axi_read(ADDRESS_STATUS, status);
        if (status[0] !== 1'b0) begin
            fail($sformatf("STATUS reads %h after the idle window, BUSY set", status));
        end
        if (result_beats != RESULT_BEATS) begin
            fail($sformatf("%0d result beats by the end, expected %0d", result_beats, RESULT_BEATS));
        end

        -> report;
        #1;
        if (failures == 0) begin
            $display("IDLE RUN DONE");
        end
        $finish;
    end

endmodule

// Output edges of one clock gate in each phase of the idle check
module idle_gate_monitor (
    input logic GCLK
);

    int edges [4] = '{0, 0, 0, 0};

    always @(GCLK) begin
        edges[idle_check_tb.phase]++;
    end

    always @(idle_check_tb.report) begin
        $display("GATE %m settle %0d idle %0d access %0d", edges[1], edges[2], edges[3]);
    end

endmodule
