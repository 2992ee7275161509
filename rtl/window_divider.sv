// Radix-4 restoring divider for the censored estimate: floor(sum / count), two quotient bits a cycle
module window_divider (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic start,
    input  logic [37:0] dividend,
    input  logic [6:0] divisor,
    output logic busy,
    output logic done,
    output logic [31:0] quotient
);

    logic [4:0] steps_left;
    logic [37:0] shifter;
    logic [6:0] remainder;
    logic [8:0] divisor_1;
    logic [8:0] divisor_2;
    logic [8:0] divisor_3;
    logic [8:0] partial;
    logic [9:0] less_1;
    logic [9:0] less_2;
    logic [9:0] less_3;
    logic [1:0] digit;
    logic [8:0] next_remainder;
    logic datapath_clk;

    // Control
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            steps_left <= 5'd0;
        end else begin
            done <= busy && steps_left == 5'd1;
            if (start) begin
                busy <= 1'b1;
                steps_left <= 5'd19;
            end else if (busy) begin
                steps_left <= steps_left - 5'd1;
                if (steps_left == 5'd1) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    // Digit selection
    // The remainder stays below the divisor (at most 64), so nine bits hold 4r + 3.
    assign partial = {remainder, shifter[37:36]};
    assign less_1 = {1'b0, partial} - {1'b0, divisor_1};
    assign less_2 = {1'b0, partial} - {1'b0, divisor_2};
    assign less_3 = {1'b0, partial} - {1'b0, divisor_3};

    always_comb begin
        if (!less_3[9]) begin
            digit = 2'd3;
            next_remainder = less_3[8:0];
        end else if (!less_2[9]) begin
            digit = 2'd2;
            next_remainder = less_2[8:0];
        end else if (!less_1[9]) begin
            digit = 2'd1;
            next_remainder = less_1[8:0];
        end else begin
            digit = 2'd0;
            next_remainder = partial;
        end
    end

    // Datapath
    // The dividend shifts out at the top while quotient digits shift in at the bottom.
    clock_gate u_gate (
        .clk(clk),
        .enable(rst || start || busy),
        .test_enable(scan_en),
        .gated_clk(datapath_clk)
    );

    always_ff @(posedge datapath_clk) begin
        if (start) begin
            shifter <= dividend;
            remainder <= 7'd0;
            divisor_1 <= {2'b00, divisor};
            divisor_2 <= {1'b0, divisor, 1'b0};
            divisor_3 <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
        end else if (busy) begin
            shifter <= {shifter[35:0], digit};
            remainder <= next_remainder[6:0];
        end
    end

    assign quotient = shifter[31:0];

    always_ff @(posedge clk) begin
        if (!rst && start) begin
            assert (divisor != 7'd0)
            else $error("window_divider: censored count is zero");
        end
        if (!rst && done) begin
            assert (shifter[37:32] == 6'd0)
            else $error("window_divider: censored estimate exceeds 32 bits");
        end
    end

endmodule
