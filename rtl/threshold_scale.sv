// Threshold from a noise estimate: min((alpha v) >> 4, 2^32 - 1), in two stages with a tag alongside
module threshold_scale #(
    parameter int TAG_WIDTH = 8
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic [7:0] alpha,
    input  logic in_valid,
    input  logic [31:0] in_estimate,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic out_valid,
    output logic [31:0] out_threshold,
    output logic [TAG_WIDTH-1:0] out_tag
);

    logic product_valid;
    logic [TAG_WIDTH-1:0] product_tag;
    logic [15:0] byte_product [0:3];
    logic [39:0] product;
    logic product_clk;
    logic out_clk;

    // Byte products
    always_ff @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= in_valid;
        end
    end

    clock_gate u_product_gate (
        .clk(clk),
        .enable(rst || in_valid),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_tag <= in_tag;
        for (int part = 0; part < 4; part++) begin
            byte_product[part] <= alpha * in_estimate[8*part +: 8];
        end
    end

    // Sum, shift and saturate
    assign product = {24'd0, byte_product[0]} + {16'd0, byte_product[1], 8'd0} + {8'd0, byte_product[2], 16'd0} + {byte_product[3], 24'd0};

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= product_valid;
        end
    end

    clock_gate u_out_gate (
        .clk(clk),
        .enable(rst || product_valid),
        .test_enable(scan_en),
        .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_tag <= product_tag;
        if (product[39:36] != 4'h0) begin
            out_threshold <= 32'hFFFF_FFFF;
        end else begin
            out_threshold <= product[35:4];
        end
    end

endmodule
