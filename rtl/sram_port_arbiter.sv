// Fixed-priority port of one residual SRAM: covariance read, then pass read, then write
module sram_port_arbiter (
    input  logic v_request,
    input  logic [7:0] v_address,
    input  logic p_request,
    input  logic [7:0] p_address,
    input  logic w_request,
    input  logic [7:0] w_address,
    output logic w_grant,
    output logic enable,
    output logic write,
    output logic [7:0] address
);

    assign w_grant = w_request & ~v_request & ~p_request;
    assign enable = v_request | p_request | w_request;
    assign write = w_grant;
    assign address = v_request ? v_address : (p_request ? p_address : w_address);

endmodule
