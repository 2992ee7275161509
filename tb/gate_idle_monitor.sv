`timescale 1ns / 1ps

// Idle clock gate check, run as an extra bench around the self-checking bench

package gate_idle;
    bit window = 1'b0;
    int window_number = 0;
    int edges = 0;
    int gates = 0;
endpackage

// Bound to the kit cell rather than to the clock_gate wrapper, because a
// flattened or mutated netlist keeps the cell and its instance name but not
// the wrapper.
module gate_idle_monitor (
    input logic gated_clk
);

    int reported_window = -1;

    initial begin
        gate_idle::gates++;
    end

    always @(posedge gated_clk) begin
        if (gate_idle::window) begin
            gate_idle::edges++;
            if (reported_window != gate_idle::window_number) begin
                reported_window = gate_idle::window_number;
                $display("BENCH FAIL at %0.2f ns: clock gate %m open in the idle window", $realtime);
            end
        end
    end

endmodule

// The block is idle when ENABLE is set, no slot is stored or in progress, and
// the last sample, result beat, AXI handshake and reset are SETTLE_CYCLES
// behind. The bench drives its pins at a core_clk edge or a quarter period
// after it, so the state is taken three quarters into the cycle, where it is
// what the design sees at the next edge, and the window is set before that edge.
module gate_idle_window (
    input logic core_clk,
    input logic core_rst_n,
    input logic axi_rst_n,
    input logic enable,
    input int slots_stored,
    input logic packet_open,
    input int source_packets,
    input logic [6:0] activity,
    input real period_ns
);

    localparam int SETTLE_CYCLES = 32;
    localparam int REPORTED_WINDOWS = 4;

    int quiet_cycles = 0;
    int window_cycles = 0;
    longint idle_cycles = 0;
    int windows = 0;

    always @(posedge core_clk) begin
        #(period_ns * 0.75);
        if (core_rst_n && axi_rst_n && enable && slots_stored == 0 && !packet_open && source_packets == 0
                && activity == '0) begin
            quiet_cycles++;
        end else begin
            quiet_cycles = 0;
        end

        if (quiet_cycles >= SETTLE_CYCLES) begin
            if (!gate_idle::window) begin
                gate_idle::window_number++;
                gate_idle::window = 1'b1;
                windows++;
                window_cycles = 0;
            end
            window_cycles++;
            idle_cycles++;
        end else if (gate_idle::window) begin
            gate_idle::window = 1'b0;
            if (windows <= REPORTED_WINDOWS) begin
                $display("idle window %0d: %0d cycles, %0d gated edges so far", windows, window_cycles,
                         gate_idle::edges);
            end
        end
    end

    // Failures only: a passing run's last line stays BENCH PASS
    final begin
        if (gate_idle::gates == 0) begin
            $display("BENCH FAIL idle check: no clock gate cell carries a monitor");
        end else if (idle_cycles == 0) begin
            $display("BENCH FAIL idle check: the block was never idle for %0d cycles", SETTLE_CYCLES);
        end else if (gate_idle::edges != 0) begin
            $display("BENCH FAIL idle check: %0d gated edges in %0d idle windows of %0d cycles in all",
                     gate_idle::edges, windows, idle_cycles);
        end
    end

endmodule

bind sg13g2_slgcp_1 gate_idle_monitor u_idle_monitor (.gated_clk(GCLK));

bind balkhash_ce_tb gate_idle_window u_idle_window (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .enable(model_ctrl[0]),
    .slots_stored(stored_slots.size()),
    .packet_open(packet_open),
    .source_packets(source_queue.size()),
    .activity({s_smp_tvalid, m_res_tvalid, s_axi_awvalid, s_axi_wvalid, s_axi_bvalid, s_axi_arvalid,
               s_axi_rvalid}),
    .period_ns(period_ns)
);
