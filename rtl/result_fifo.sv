// Result FIFO with a registered head, kept from overflowing by the egress credits
module result_fifo #(
    parameter int WIDTH = 67,
    parameter int DEPTH = 16
) (
    input  logic clk,
    input  logic storage_clk,
    input  logic head_clk,
    input  logic rst,
    input  logic push,
    input  logic [WIDTH-1:0] push_data,
    input  logic take,
    output logic fetch,
    output logic [WIDTH-1:0] head,
    output logic head_valid,
    output logic [$clog2(DEPTH+1)-1:0] count
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [WIDTH-1:0] storage [DEPTH];
    logic [POINTER_BITS:0] write_pointer;
    logic [POINTER_BITS:0] read_pointer;

    // The pointers carry one bit more than the address, so their difference is the count and
    // a take only reaches the read pointer's enable. The head refills whenever it is empty or
    // being taken. count covers the storage only.
    assign count = write_pointer - read_pointer;
    assign fetch = (count != '0) & (~head_valid | take);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            head_valid <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (fetch) begin
                read_pointer <= read_pointer + 1'b1;
            end
            head_valid <= (count != '0) | (head_valid & ~take);
        end
    end

    always_ff @(posedge storage_clk) begin
        if (push) begin
            storage[write_pointer[POINTER_BITS-1:0]] <= push_data;
        end
    end

    // head_clk runs in every cycle with a fetch, and in reset
    always_ff @(posedge head_clk) begin
        head <= storage[read_pointer[POINTER_BITS-1:0]];
    end

endmodule
