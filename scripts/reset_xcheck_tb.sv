`timescale 1ns / 1ps

// Control outputs known after the shortest reset, from an all-X start
module reset_xcheck_tb;

    localparam real CORE_PERIOD_NS = 7.44;
    localparam real AXI_DELAY_NS = 0.1;
    localparam int RESET_CYCLES = 16;
    localparam int IDLE_CYCLES = 64;
    localparam int HANDSHAKE_LIMIT = 32;

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_CODE = 12'h020;

    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    wire [15:0] scan_out;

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

    // Functional mode, sample stream idle
    balkhash_ce dut (
        .core_clk(core_clk),
        .axi_clk(axi_clk),
        .core_rst_n(core_rst_n),
        .axi_rst_n(axi_rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out),
        .s_smp_tdata(24'd0),
        .s_smp_tvalid(1'b0),
        .s_smp_tlast(1'b0),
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

    // Unknown control outputs, checked every core cycle once reset ends
    bit checking = 1'b0;
    int unknowns = 0;
    int bresp_checked = 0;
    int rresp_checked = 0;

    int reported [string];

    task automatic unknown(input string name);
        unknowns++;
        if (!reported.exists(name)) begin
            reported[name] = 1;
            $display("unknown %s from %0.2f ns", name, $realtime);
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            if ($isunknown(s_smp_tready)) unknown("s_smp_tready");
            if ($isunknown(m_res_tvalid)) unknown("m_res_tvalid");
            if ($isunknown(m_res_tlast)) unknown("m_res_tlast");
            if ($isunknown(m_res_tuser)) unknown("m_res_tuser");
            if ($isunknown(s_axi_awready)) unknown("s_axi_awready");
            if ($isunknown(s_axi_wready)) unknown("s_axi_wready");
            if ($isunknown(s_axi_bvalid)) unknown("s_axi_bvalid");
            if ($isunknown(s_axi_arready)) unknown("s_axi_arready");
            if ($isunknown(s_axi_rvalid)) unknown("s_axi_rvalid");
            if (s_axi_bvalid === 1'b1) begin
                bresp_checked++;
                if ($isunknown(s_axi_bresp)) unknown("s_axi_bresp");
            end
            if (s_axi_rvalid === 1'b1) begin
                rresp_checked++;
                if ($isunknown(s_axi_rresp)) unknown("s_axi_rresp");
            end
        end
    end

    // One register write and one read after the idle stretch
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        int waited;
        @(negedge axi_clk);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        waited = 0;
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
            $display("write to 0x%03h got no response in %0d axi_clk cycles", address, HANDSHAKE_LIMIT);
        end
    endtask

    task automatic axi_read(input logic [11:0] address);
        int waited;
        @(negedge axi_clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        waited = 0;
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
        @(negedge axi_clk);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        if (waited >= HANDSHAKE_LIMIT) begin
            $display("read of 0x%03h got no response in %0d axi_clk cycles", address, HANDSHAKE_LIMIT);
        end
    endtask

    initial begin : stimulus
        // Both resets for the minimum length, released between core_clk edges
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        checking = 1'b1;
        $display("resets released at %0.2f ns after %0d core_clk cycles", $realtime, RESET_CYCLES);

        repeat (IDLE_CYCLES) @(posedge core_clk);
        axi_write(ADDRESS_CODE, 32'hA5C3_0F96);
        axi_read(ADDRESS_ID);
        repeat (8) @(posedge core_clk);

        if (bresp_checked == 0) begin
            unknowns++;
            $display("no write response, so s_axi_bresp went unchecked");
        end
        if (rresp_checked == 0) begin
            unknowns++;
            $display("no read response, so s_axi_rresp went unchecked");
        end
        if (unknowns > 0) begin
            $error("reset xcheck: %0d unknown control output samples", unknowns);
        end else begin
            $display("RESET XCHECK PASS");
        end
        $finish;
    end

endmodule
