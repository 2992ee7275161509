// Top-level smoke runs against the reference model's packets
module balkhash_ce_smoke_tb;

    localparam realtime CORE_HALF = 3.72ns;
    localparam int MAX_BEATS = 1 << 14;
    localparam int MAX_RESULTS = 1 << 13;
    localparam int WATCHDOG = 200000;
    int slot_limit = 16000;

    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    logic [23:0] s_smp_tdata = '0;
    logic s_smp_tvalid = 1'b0;
    logic s_smp_tlast = 1'b0;
    logic s_smp_tready;

    logic [63:0] m_res_tdata;
    logic [1:0] m_res_tuser;
    logic m_res_tvalid;
    logic m_res_tlast;
    logic m_res_tready = 1'b0;

    logic [11:0] s_axi_awaddr = '0;
    logic s_axi_awvalid = 1'b0;
    logic s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0] s_axi_wstrb = '0;
    logic s_axi_wvalid = 1'b0;
    logic s_axi_wready;
    logic [1:0] s_axi_bresp;
    logic s_axi_bvalid;
    logic s_axi_bready = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic s_axi_arvalid = 1'b0;
    logic s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0] s_axi_rresp;
    logic s_axi_rvalid;
    logic s_axi_rready = 1'b0;

    logic [31:0] config_words [12];
    logic [24:0] samples [MAX_BEATS];
    logic [66:0] expected [MAX_RESULTS];

    string scenario = "plain";
    int segment_length [2] = '{0, 0};
    int result_count = 0;
    int stall_percent = 0;
    int released = 0;
    int sent = 0;
    int received = 0;
    int errors = 0;
    int cycle = 0;
    int header_cycle [$];
    bit align_pending = 1'b1;
    bit align_on_bus = 1'b0;
    bit sink_on = 1'b0;
    bit cut_allowed = 1'b0;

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
        .s_axi_awprot(3'b000),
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
        .s_axi_arprot(3'b000),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready)
    );

    // axi_clk rises on every other core_clk edge, in the same time step
    initial begin
        forever begin
            #(CORE_HALF);
            core_clk = 1'b1;
            axi_clk = ~axi_clk;
            #(CORE_HALF);
            core_clk = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (cycle > WATCHDOG) begin
            $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d beats received", cycle, received, result_count);
            $finish;
        end
    end

    // Register access. Inputs change and handshakes are sampled on falling edges, away from the
    // rising edge where the block samples them.
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        logic address_ready;
        logic data_ready;
        @(negedge axi_clk);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        while (s_axi_awvalid || s_axi_wvalid) begin
            address_ready = s_axi_awready;
            data_ready = s_axi_wready;
            @(negedge axi_clk);
            if (address_ready) begin
                s_axi_awvalid = 1'b0;
            end
            if (data_ready) begin
                s_axi_wvalid = 1'b0;
            end
        end
        while (!s_axi_bvalid) begin
            @(negedge axi_clk);
        end
        @(negedge axi_clk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        logic address_ready;
        @(negedge axi_clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        do begin
            address_ready = s_axi_arready;
            @(negedge axi_clk);
        end while (!address_ready);
        s_axi_arvalid = 1'b0;
        while (!s_axi_rvalid) begin
            @(negedge axi_clk);
        end
        data = s_axi_rdata;
        @(negedge axi_clk);
        s_axi_rready = 1'b0;
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
        logic [31:0] data;
        axi_read(address, data);
        if (data !== value) begin
            errors++;
            $display("ERROR %s reads %h, expected %h", name, data, value);
        end
    endtask

    task automatic configure(input logic [1:0] ksel, input logic [7:0] alpha);
        for (int i = 0; i < 8; i++) begin
            axi_write(12'h020 + 12'(4 * i), config_words[2 + i]);
        end
        axi_write(12'h008, {16'h0, alpha, 6'h0, ksel});
        expect_register(12'h008, {16'h0, alpha, 6'h0, ksel}, "CONFIG");
        axi_write(12'h004, 32'h1);
    endtask

    task automatic wait_results(input int count);
        while (received < count) begin
            @(posedge core_clk);
        end
    endtask

    // Sample source, always valid up to the released beats. A lone beat with s_smp_tlast
    // aligns the ingress after each core reset.
    always @(posedge core_clk) begin
        if (s_smp_tvalid && s_smp_tready) begin
            if (align_on_bus) begin
                align_pending = 1'b0;
            end else begin
                sent = sent + 1;
            end
        end
        align_on_bus = 1'b0;
        if (align_pending && core_rst_n) begin
            align_on_bus = 1'b1;
            s_smp_tvalid <= 1'b1;
            s_smp_tdata <= 24'h0;
            s_smp_tlast <= 1'b1;
        end else if (!align_pending && sent < released) begin
            s_smp_tvalid <= 1'b1;
            s_smp_tdata <= samples[sent][23:0];
            s_smp_tlast <= samples[sent][24];
        end else begin
            s_smp_tvalid <= 1'b0;
            s_smp_tlast <= 1'b0;
        end
    end

    // In the full scenario the sink stalls most cycles, so the result FIFO fills while a producer
    // still issues, and a credit that stays high for one claim too many shows as a lost or repeated
    // beat. The run counts the cycles with all 16 FIFO places taken and fails if there are none,
    // so that it keeps reaching that state.
    int full_cycles = 0;
    always @(posedge core_clk) begin
        if (sink_on && dut.u_egress.u_fifo.count == 5'd16) begin
            full_cycles <= full_cycles + 1;
        end
    end

    // Result sink. A packet may end early only where a core reset cut it.
    always @(posedge core_clk) begin
        if (sink_on && m_res_tvalid && m_res_tready) begin
            if (m_res_tuser == 2'd0 && received < result_count && expected[received][65:64] != 2'd0) begin
                if (cut_allowed) begin
                    while (received < result_count && expected[received][65:64] != 2'd0) begin
                        received++;
                    end
                end else begin
                    errors++;
                    $display("ERROR header at beat %0d inside a packet", received);
                end
            end
            if (m_res_tuser == 2'd0) begin
                cut_allowed = 1'b0;
                header_cycle.push_back(cycle);
            end
            if (received >= result_count) begin
                errors++;
                $display("ERROR extra beat %h", m_res_tdata);
            end else if ({m_res_tlast, m_res_tuser, m_res_tdata} !== expected[received]) begin
                errors++;
                if (errors <= 10) begin
                    $display("ERROR beat %0d: got last %b user %0d data %h, expected last %b user %0d data %h",
                             received, m_res_tlast, m_res_tuser, m_res_tdata,
                             expected[received][66], expected[received][65:64], expected[received][63:0]);
                end
            end
            received++;
        end
        m_res_tready <= sink_on && ($urandom_range(99) >= stall_percent);
    end

    initial begin
        string case_dir;
        logic [31:0] value;
        int period;
        int worst_period;

        if (!$value$plusargs("case=%s", case_dir) || !$value$plusargs("results=%d", result_count)
                || !$value$plusargs("segment0=%d", segment_length[0])) begin
            $display("BENCH FAIL needs +case=DIR +results=N +segment0=N");
            $finish;
        end
        void'($value$plusargs("segment1=%d", segment_length[1]));
        void'($value$plusargs("scenario=%s", scenario));
        void'($value$plusargs("stall=%d", stall_percent));
        $readmemh({case_dir, "/config.hex"}, config_words);
        $readmemh({case_dir, "/samples.hex"}, samples, 0, segment_length[0] + segment_length[1] - 1);
        $readmemh({case_dir, "/expected.hex"}, expected, 0, result_count - 1);

        // The design starts from a random state, so its checks wait until the resets have acted
        $assertoff;
        repeat (4) @(posedge core_clk);
        $asserton;

        // Both resets, longer than the minimum
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        sink_on = 1'b1;
        repeat (4) @(posedge axi_clk);

        axi_read(12'h000, value);
        if (value[31:8] !== 24'hBA1C01) begin
            errors++;
            $display("ERROR ID %h", value);
        end
        $display("FIGURE lanes %0d", value[7:0]);
        slot_limit = 8000 + 192000 / value[7:0];

        configure(config_words[0][1:0], config_words[1][7:0]);
        released = segment_length[0];

        if (scenario == "axi_reset") begin
            // Register reset while the first slot is processed and the second is stored
            while (sent < segment_length[0]) begin
                @(posedge core_clk);
            end
            repeat (200) @(negedge core_clk);
            if (received == 0 || received >= result_count - 100) begin
                errors++;
                $display("ERROR the register reset missed the first slot");
            end
            axi_rst_n = 1'b0;
            repeat (16) @(negedge core_clk);
            axi_rst_n = 1'b1;
            repeat (4) @(posedge axi_clk);
            expect_register(12'h004, 32'h0, "CTRL after register reset");
            expect_register(12'h008, 32'h2003, "CONFIG after register reset");
            expect_register(12'h020, 32'h0, "CODE0 after register reset");
            wait_results(result_count - 1 - 8 * (64 + (1 << config_words[10][1:0])) - 36);
            repeat (2000) @(posedge core_clk);
            expect_register(12'h00C, 32'h0, "STATUS before ENABLE");
            configure(config_words[10][1:0], config_words[11][7:0]);
            released = segment_length[0] + segment_length[1];
        end

        if (scenario == "core_reset") begin
            // Core reset in the middle of the first packet
            wait_results(100);
            @(negedge core_clk);
            core_rst_n = 1'b0;
            cut_allowed = 1'b1;
            repeat (16) @(negedge core_clk);
            core_rst_n = 1'b1;
            expect_register(12'h00C, 32'h0, "STATUS after core reset");
            expect_register(12'h010, 32'h0, "SLOT_COUNT after core reset");
            expect_register(12'h004, 32'h1, "CTRL after core reset");
            align_pending = 1'b1;
            released = segment_length[0] + segment_length[1];
        end

        wait_results(result_count);
        repeat (50) @(posedge core_clk);

        if (scenario == "framing") begin
            expect_register(12'h00C, 32'h2, "STATUS after framing errors");
            axi_write(12'h00C, 32'h2);
            expect_register(12'h00C, 32'h0, "STATUS after the clear");
        end else begin
            expect_register(12'h00C, 32'h0, "STATUS");
        end

        // Slot 0 waits for its midambles, and the later slots were stored meanwhile
        if (scenario == "plain" || scenario == "full") begin
            expect_register(12'h010, 32'(header_cycle.size()), "SLOT_COUNT");
            worst_period = 0;
            for (int i = 1; i < header_cycle.size(); i++) begin
                period = header_cycle[i] - header_cycle[i - 1];
                $display("slot %0d period %0d cycles", i - 1, period);
                if (period > worst_period) begin
                    worst_period = period;
                end
            end
            $display("FIGURE slot_cycles %0d", worst_period);
            // The slot period is judged with a sink that takes most beats
            if (scenario == "plain" && worst_period > slot_limit) begin
                errors++;
                $display("ERROR slot period %0d over %0d", worst_period, slot_limit);
            end
        end

        if (scenario == "full") begin
            $display("FIGURE full_cycles %0d", full_cycles);
            if (full_cycles == 0) begin
                errors++;
                $display("ERROR the result FIFO never filled");
            end
        end

        $display("%0d beats received, %0d errors", received, errors);
        if (errors == 0 && received == result_count) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
