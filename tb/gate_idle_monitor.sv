`timescale 1ns / 1ps

// Gated clock edges seen while the bench holds the block idle
package gate_idle;
    bit window = 1'b0;
    int window_number = 0;
    int edges = 0;
    int gates = 0;
endpackage

// Bound to the kit cell rather than to the clock_gate wrapper, because a
// flattened or mutated netlist keeps the cell and its instance name but not
// the wrapper. The bench reads only the package, never the design.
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

bind sg13g2_slgcp_1 gate_idle_monitor u_idle_monitor (.gated_clk(GCLK));
