// Tap power I^2 + Q^2 in two stages: the two squares, then their sum
module tap_power (
    input  logic clk,
    input  logic [15:0] tap_i,
    input  logic [15:0] tap_q,
    output logic [31:0] power
);

    logic [30:0] square_i;
    logic [30:0] square_q;

    // Squares
    always_ff @(posedge clk) begin
        square_i <= 31'(signed'(tap_i) * signed'(tap_i));
        square_q <= 31'(signed'(tap_q) * signed'(tap_q));
    end

    // Sum
    always_ff @(posedge clk) begin
        power <= {1'b0, square_i} + {1'b0, square_q};
    end

endmodule
