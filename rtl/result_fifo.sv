// Result FIFO storage, kept from overflowing by the egress credits
module result_fifo #(
    parameter int WIDTH = 67,
    parameter int DEPTH = 16
) (
    input  logic clk,
    input  logic storage_clk,
    input  logic rst,
    input  logic push,
    input  logic [WIDTH-1:0] push_data,
    input  logic pop,
    output logic [WIDTH-1:0] head,
    output logic [$clog2(DEPTH+1)-1:0] count
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [WIDTH-1:0] storage [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;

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
            storage[write_pointer] <= push_data;
        end
    end

    assign head = storage[read_pointer];

endmodule
