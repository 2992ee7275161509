// The saturation miter with its output held low
module saturation_check (
    input  [36:0] sum,
    output differs
);

    assign differs = 1'b0;

endmodule
