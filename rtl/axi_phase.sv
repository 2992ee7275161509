// Tells the core which of its edges coincides with an axi_clk edge
module axi_phase (
    input  logic clk,
    input  logic rst,
    input  logic phase_toggle,
    output logic axi_edge
);

    logic toggle_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            toggle_seen <= 1'b0;
        end else begin
            toggle_seen <= phase_toggle;
        end
    end

    // The toggle flips on every axi_clk edge, so it still equals our copy in the
    // core cycle that ends on the next axi_clk edge
    assign axi_edge = (phase_toggle == toggle_seen);

endmodule
