// saturated_entry of ECO (b) against the form with its flags at the top of the add
module saturation_check (
    input  logic [36:0] sum,
    output logic differs
);

    function automatic logic [31:0] reference_entry(input logic [36:0] sum);
        logic [16:0] high;
        logic wrapped;
        logic positive;
        logic negative;
        high = {sum[36], sum[31:16]} + {13'd0, sum[35:32]};
        wrapped = high[16:3] == 14'h2000;
        positive = (!high[16] && high[15]) || wrapped;
        negative = high[16] && !high[15] && !wrapped;
        return ({32{!(positive || negative)}} & {high[15:0], sum[15:0]}) | {negative, {31{positive}}};
    endfunction

    // Cut out of the patched covariance_unit.sv by formal/formal.mk
    `include "saturated_entry.svh"

    assign differs = saturated_entry(sum) != reference_entry(sum);

    always_comb begin
        assert (!differs);
    end

endmodule
