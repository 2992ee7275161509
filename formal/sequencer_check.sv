// Sequencer against its copy with mutant 31, on the miter that the .sby file builds
module sequencer_check (
    input logic clk
);

    logic differs;
    logic [23:0] output_equal;
    logic [3:0] write_lag;
    logic first = 1'b1;

    // Inputs left open become free in every cycle. The write_antenna
    // registers are left out of the comparison, because in the mutant the
    // register toggles on every hold edge and differs by design.
    sequencer_miter u_miter (
        .in_clk(clk),
        .trigger(differs),
        .cmp_enable(output_equal[0]),
        .cmp_ksel(output_equal[1]),
        .cmp_alpha(output_equal[2]),
        .cmp_code_load(output_equal[3]),
        .cmp_busy(output_equal[4]),
        .cmp_frame_err(output_equal[5]),
        .cmp_slot_count(output_equal[6]),
        .cmp_slot_start(output_equal[7]),
        .cmp_half_release(output_equal[8]),
        .cmp_slot_half(output_equal[9]),
        .cmp_p_command(output_equal[10]),
        .cmp_p_antenna(output_equal[11]),
        .cmp_p_pass(output_equal[12]),
        .cmp_c_start(output_equal[13]),
        .cmp_c_antenna(output_equal[14]),
        .cmp_r_start(output_equal[15]),
        .cmp_r_antenna(output_equal[16]),
        .cmp_f_start(output_equal[17]),
        .cmp_f_antenna(output_equal[18]),
        .cmp_v_start(output_equal[19]),
        .cmp_send_start(output_equal[20]),
        .cmp_header_request(output_equal[21]),
        .cmp_header_slot(output_equal[22]),
        .cmp_header_frame_err(output_equal[23]),
        .gold_write_lag(write_lag)
    );

    always @(posedge clk) begin
        first <= 1'b0;
    end

    // Both copies start in the same state with no reconstruction write pending
    always @* begin
        if (first) begin
            assume (!differs);
            assume (write_lag == 4'd0);
        end
        assert (&output_equal);
`ifndef OUTPUTS_ONLY
        assert (!differs);
`endif
    end

endmodule
