// Midamble symbol ring of one lane bank, rotated once per chip or tap
module code_ring #(
    parameter int STEP = 1
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic [255:0] code,
    input  logic load,
    input  logic advance,
    output logic [255:0] ring
);

    logic ring_clk;

    clock_gate u_gate (
        .clk(clk),
        .enable(load | advance | rst),
        .test_enable(scan_en),
        .gated_clk(ring_clk)
    );

    // Symbol i sits in bits 2i+1:2i. With STEP = 1 symbol i+1 moves to place i,
    // with STEP = -1 symbol i-1 does.
    always_ff @(posedge ring_clk) begin
        if (load) begin
            ring <= code;
        end else if (STEP > 0) begin
            ring <= {ring[1:0], ring[255:2]};
        end else begin
            ring <= {ring[253:0], ring[255:254]};
        end
    end

endmodule
