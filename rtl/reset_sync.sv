// Two-flop reset synchronizer; test_mode passes the pin straight through
module reset_sync #(
    parameter bit PORT_COPY = 1'b0
) (
    input  logic clk,
    input  logic reset_n_pin,
    input  logic test_mode,
    output logic reset,
    output logic port_reset
);

    logic stage1;
    logic stage2;
    logic pin_reset;

    // Asserts and releases on clock edges, so the domain reset is a timed signal
    always_ff @(posedge clk) begin
        stage1 <= ~reset_n_pin;
        stage2 <= stage1;
    end

    assign pin_reset = ~reset_n_pin;

    // A kit mux, so that case analysis on test_mode cuts the pin's path to the
    // domain in functional mode; synthesis would otherwise merge it into gates
    sg13g2_mux2_1 u_bypass (
        .A0(stage2),
        .A1(pin_reset),
        .S(test_mode),
        .X(reset)
    );

    // A second copy for the few port gates that must drop a stream handshake in
    // the first cycle of reset. Kept apart from the domain's reset tree, whose
    // depth would otherwise sit in the ports' output budget.
    if (PORT_COPY) begin : g_port_copy
        sg13g2_mux2_1 u_port_bypass (
            .A0(stage2),
            .A1(pin_reset),
            .S(test_mode),
            .X(port_reset)
        );
    end else begin : g_no_port_copy
        assign port_reset = reset;
    end

endmodule
