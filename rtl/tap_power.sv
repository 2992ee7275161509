// Tap power I^2 + Q^2 in two stages: the two squares, then their sum
module tap_power (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic square_enable,
    input  logic power_enable,
    input  logic [15:0] tap_i,
    input  logic [15:0] tap_q,
    output logic [31:0] power
);

    logic [30:0] square_i;
    logic [30:0] square_q;
    logic [16:0] low;
    logic [15:0] high;
    logic [15:0] high_carry;
    logic square_clk;
    logic power_clk;

    // Stage gates
    // Each enable is the registered valid of the data the stage is about to take.
    clock_gate u_square_gate (
        .clk(clk),
        .enable(rst || square_enable),
        .test_enable(scan_en),
        .gated_clk(square_clk)
    );

    clock_gate u_power_gate (
        .clk(clk),
        .enable(rst || power_enable),
        .test_enable(scan_en),
        .gated_clk(power_clk)
    );

    // Squares
    always_ff @(posedge square_clk) begin
        square_i <= 31'(signed'(tap_i) * signed'(tap_i));
        square_q <= 31'(signed'(tap_q) * signed'(tap_q));
    end

    // Sum, with the upper half formed for both carries out of the lower half
    assign low = {1'b0, square_i[15:0]} + {1'b0, square_q[15:0]};
    assign high = {1'b0, square_i[30:16]} + {1'b0, square_q[30:16]};
    assign high_carry = {1'b0, square_i[30:16]} + {1'b0, square_q[30:16]} + 16'd1;

    always_ff @(posedge power_clk) begin
        power <= {low[16] ? high_carry : high, low[15:0]};
    end

endmodule
