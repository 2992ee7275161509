// Clock gate held open for the miters, which step every register on each cycle
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    assign GCLK = CLK;

endmodule
