// Write buffer beside a midamble macro, whose credits the ingress holds
module write_buffer #(
    parameter int DEPTH = 4
) (
    input  logic clk,
    input  logic storage_clk,
    input  logic rst,
    input  logic push,
    input  logic push_half,
    input  logic [6:0] push_chip,
    input  logic [23:0] push_data,
    input  logic pop,
    output logic valid,
    output logic [7:0] address,
    output logic [31:0] word
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [31:0] storage [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0] count;
    logic [31:0] head;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
        end
    end

    always_ff @(posedge storage_clk) begin
        if (push) begin
            storage[write_pointer] <= {push_half, push_chip, push_data};
        end
    end

    // Samples are stored sign-extended to 16 bits, {Q, I}
    assign head = storage[read_pointer];
    assign valid = (count != '0);
    assign address = head[31:24];
    assign word = {{4{head[23]}}, head[23:12], {4{head[11]}}, head[11:0]};

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(push && !pop && count == (POINTER_BITS + 1)'(DEPTH)))
            else $error("write_buffer: push into a full buffer");
            assert (!(pop && count == '0))
            else $error("write_buffer: pop from an empty buffer");
        end
    end

endmodule
