// Two-flop reset synchronizer; test_mode passes the pin straight through
module reset_sync (
    input  logic clk,
    input  logic reset_n_pin,
    input  logic test_mode,
    output logic reset
);

    logic stage1;
    logic stage2;

    // Asserts and releases on clock edges, so the domain reset is a timed signal
    always_ff @(posedge clk) begin
        stage1 <= ~reset_n_pin;
        stage2 <= stage1;
    end

    assign reset = test_mode ? ~reset_n_pin : stage2;

endmodule
