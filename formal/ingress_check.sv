// Ingress against its copy with mutant 11, on the miter that the .sby file builds
module ingress_check (
    input logic clk
);

    localparam logic [2:0] HALF_DRAINING = 3'd2;

    logic differs;
    logic [8:0] output_equal;
    logic aligned;
    logic [9:0] beat;
    logic [1:0][2:0] half_state;
    logic tready_q;
    logic draining_safe;
    logic first = 1'b1;

    // Inputs left open become free in every cycle
    ingress_miter u_miter (
        .in_clk(clk),
        .trigger(differs),
        .cmp_s_smp_tready(output_equal[0]),
        .cmp_frame_error(output_equal[1]),
        .cmp_beat_valid(output_equal[2]),
        .cmp_beat_antenna(output_equal[3]),
        .cmp_beat_chip(output_equal[4]),
        .cmp_beat_half(output_equal[5]),
        .cmp_beat_data(output_equal[6]),
        .cmp_slot_ready(output_equal[7]),
        .cmp_slot_ready_half(output_equal[8]),
        .gold_aligned(aligned),
        .gold_beat(beat),
        .gold_half_state(half_state),
        .gold_tready_q(tready_q)
    );

    // A draining half keeps the port closed at a packet start. This is
    // what makes the body_step copy of the credit test unused, and k-induction
    // needs it stated to rule out draining states that no reset leads to.
    assign draining_safe = !(half_state[0] == HALF_DRAINING || half_state[1] == HALF_DRAINING)
                         || (aligned && beat == 10'd0 && !tready_q);

    always @(posedge clk) begin
        first <= 1'b0;
    end

    // Both copies start in the same state, which may be any that satisfies the invariant
    always @* begin
        if (first) begin
            assume (!differs);
            assume (draining_safe);
        end
        assert (draining_safe);
        assert (&output_equal);
`ifndef OUTPUTS_ONLY
        assert (!differs);
`endif
    end

endmodule
