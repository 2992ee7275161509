`timescale 1ns / 1ps

// Scan flush of every chain at once
module scan_flush_tb;

    localparam int CHAINS = 16;
    localparam int MAX_SHIFTS = 4096;
    localparam int WINDOW = 128;
    localparam real PERIOD_NS = 40.0;

    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    wire s_smp_tready;
    wire [63:0] m_res_tdata;
    wire [1:0] m_res_tuser;
    wire m_res_tvalid;
    wire m_res_tlast;
    wire s_axi_awready;
    wire s_axi_wready;
    wire [1:0] s_axi_bresp;
    wire s_axi_bvalid;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;

    // Shift mode, resets released, functional inputs idle
    balkhash_ce dut (
        .core_clk(core_clk),
        .axi_clk(axi_clk),
        .core_rst_n(1'b1),
        .axi_rst_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .s_smp_tdata(24'd0),
        .s_smp_tvalid(1'b0),
        .s_smp_tlast(1'b0),
        .s_smp_tready(s_smp_tready),
        .m_res_tdata(m_res_tdata),
        .m_res_tuser(m_res_tuser),
        .m_res_tvalid(m_res_tvalid),
        .m_res_tlast(m_res_tlast),
        .m_res_tready(1'b0),
        .s_axi_awaddr(12'd0),
        .s_axi_awprot(3'd0),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(32'd0),
        .s_axi_wstrb(4'd0),
        .s_axi_wvalid(1'b0),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(1'b0),
        .s_axi_araddr(12'd0),
        .s_axi_arprot(3'd0),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(1'b0)
    );

    // Both clocks from the tester, in phase
    always begin
        #(PERIOD_NS / 2.0);
        core_clk = ~core_clk;
        axi_clk = ~axi_clk;
    end

    int length [CHAINS];
    int inverted [CHAINS];
    logic stimulus [CHAINS][MAX_SHIFTS];
    logic response [CHAINS][MAX_SHIFTS];
    int shifts;

    function automatic int unsigned random_step(input int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // Response equals the stimulus delayed by this many shifts, to the end
    function automatic bit delayed_by(input int chain, input int delay);
        for (int shift = delay; shift < shifts; shift++) begin
            if (response[chain][shift] !== (stimulus[chain][shift - delay] ^ inverted[chain][0])) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    initial begin : flush
        int longest;
        int failures;
        int unsigned state;

        // Traced lengths, 0 where the trace broke
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
                length[chain] = 0;
            end
            if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain])) begin
                inverted[chain] = 0;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        shifts = longest + WINDOW;
        if (shifts > MAX_SHIFTS) begin
            $error("scan flush: a chain of %0d flops is longer than the bench allows", longest);
            $finish;
        end

        // Pseudo-random pattern of its own for each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9E37_79B9 * (chain + 1);
            for (int shift = 0; shift < shifts; shift++) begin
                state = random_step(state);
                stimulus[chain][shift] = state[0];
            end
        end

        // Sample before each rising edge, then drive the next bit
        for (int shift = 0; shift < shifts; shift++) begin
            if (shift > 0) begin
                @(negedge core_clk);
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                response[chain][shift] = scan_out[chain];
                scan_in[chain] = stimulus[chain][shift];
            end
        end

        // The pattern must come out after exactly the traced length
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int seen;
            seen = 0;
            for (int delay = 1; delay + WINDOW <= shifts; delay++) begin
                if (delayed_by(chain, delay)) begin
                    seen = delay;
                    break;
                end
            end
            if (length[chain] > 0 && seen == length[chain]) begin
                $display("PASS chain %2d length %0d", chain, seen);
            end else begin
                failures++;
                $display("FAIL chain %2d %s, pattern %s", chain,
                         length[chain] > 0 ? $sformatf("traced length %0d", length[chain]) : "trace broken",
                         seen > 0 ? $sformatf("after %0d shifts", seen) : "never seen");
            end
        end

        if (failures > 0) begin
            $error("scan flush: %0d of %0d chains failed", failures, CHAINS);
        end else begin
            $display("SCAN FLUSH PASS");
        end
        $finish;
    end

endmodule
