// Slot sequencer, which starts slots, runs the passes and holds every interlock between the units.
// A slot starts on a stored half with ENABLE set, copies the configuration, loads both code rings
// and sends the header. Pass commands go to the slices one antenna at a time, and a pass ends when
// its last chip leaves the slice stream. Censor, reconstruction, final taps, covariance and the
// covariance send follow as their interlocks allow, and the slot ends when its last beat is pushed.
module sequencer #(
    parameter int LANES = 32
) (
    input  logic clk,
    input  logic rst,

    input  logic enable_config,
    input  logic [1:0] ksel_config,
    input  logic [7:0] alpha_config,
    input  logic phase_toggle,
    input  logic frame_err_clear,
    output logic enable,
    output logic [1:0] ksel,
    output logic [7:0] alpha,
    output logic code_load,

    output logic busy,
    output logic frame_err,
    output logic [15:0] slot_count,
    input  logic frame_error,

    input  logic slot_ready,
    input  logic slot_ready_half,
    output logic slot_start,
    output logic half_release,
    output logic slot_half,

    output logic p_command,
    output logic [2:0] p_antenna,
    output logic p_pass,
    input  logic p_stream_valid,

    input  logic p1_done,
    input  logic [2:0] p1_antenna,
    output logic c_start,
    output logic [2:0] c_antenna,
    input  logic c_done,
    output logic r_start,
    output logic [2:0] r_antenna,
    input  logic r_done,
    input  logic p2_done,
    input  logic [2:0] p2_antenna,
    output logic f_start,
    output logic [2:0] f_antenna,
    input  logic f_done,

    input  logic recon_valid,
    input  logic [2:0] recon_antenna,
    input  logic [6:0] recon_index,

    output logic v_start,
    input  logic v_done,
    output logic send_start,
    input  logic last_pushed,

    input  logic result_idle,
    output logic header_request,
    output logic [15:0] header_slot,
    output logic header_frame_err,
    input  logic header_done
);

    localparam int GROUPS = (128 + LANES - 1) / LANES;
    localparam logic [9:0] STREAM_LAST = 10'(128 * GROUPS - 1);

    // Covers the reconstruction write chain from the bank to the far slice
    localparam logic [3:0] WRITE_LAG = 4'd8;

    logic axi_edge;
    logic start_now;
    logic start_q;

    logic [15:0] slot_number;
    logic header_sent;
    logic result_drained;
    logic end_seen;

    logic [4:0] p_index;
    logic p_busy;
    logic [9:0] p_chips;
    logic [2:0] p_next_antenna;
    logic p_next_second;
    logic [1:0] p_next_pair;
    logic p_allowed;

    logic [7:0] p1_seen;
    logic [7:0] c_seen;
    logic [7:0] r_seen;
    logic [7:0] p2_seen;
    logic [7:0] f_seen;
    logic [7:0] written;

    logic [3:0] c_next;
    logic [3:0] r_next;
    logic [3:0] f_next;
    logic c_busy;
    logic r_busy;
    logic f_busy;
    logic c_allowed;
    logic r_allowed;
    logic f_allowed;

    logic recon_last;
    logic [2:0] recon_last_antenna;
    logic [3:0] write_lag;
    logic [2:0] write_antenna;

    logic v_started;
    logic v_finished;
    logic send_started;
    logic released;
    logic v_allowed;
    logic send_allowed;
    logic release_allowed;

    axi_phase u_phase (
        .clk(clk),
        .rst(rst),
        .phase_toggle(phase_toggle),
        .axi_edge(axi_edge)
    );

    // Egress and covariance states arrive from the east end of the die through a register
    always_ff @(posedge clk) begin
        if (rst) begin
            result_drained <= 1'b0;
            end_seen <= 1'b0;
        end else begin
            result_drained <= result_idle;
            end_seen <= last_pushed;
        end
    end

    // Configuration and status
    always_ff @(posedge clk) begin
        if (rst) begin
            enable <= 1'b0;
            frame_err <= 1'b0;
        end else begin
            enable <= enable_config;
            // The clear strobe is high at two core edges; it acts at the first,
            // so that an error at the second is kept
            if (frame_error) begin
                frame_err <= 1'b1;
            end else if (frame_err_clear && !axi_edge) begin
                frame_err <= 1'b0;
            end
        end
    end

    // Slot start
    // The shadow copy of KSEL and ALPHA and the rings' load of the code registers happen at the same
    // edge, one after the start, so a register write or reset is wholly before or wholly after all of
    // them. Only busy, the ring load and start_q take the start itself. The pass state, the ingress
    // and the header follow start_q, which is safe because every pass and the header wait on state
    // that the previous slot left finished.
    assign start_now = enable & slot_ready & ~busy;
    assign slot_start = start_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            start_q <= 1'b0;
            busy <= 1'b0;
            code_load <= 1'b0;
            slot_count <= 16'd0;
        end else begin
            start_q <= start_now;
            code_load <= start_now;
            if (start_now) begin
                busy <= 1'b1;
            end else if (busy && end_seen) begin
                busy <= 1'b0;
                slot_count <= slot_count + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_half <= 1'b0;
            ksel <= 2'd3;
            alpha <= 8'h20;
            header_frame_err <= 1'b0;
        end else if (start_q) begin
            slot_half <= slot_ready_half;
            ksel <= ksel_config;
            alpha <= alpha_config;
            header_frame_err <= frame_err;
        end
    end

    // Header beat, pushed by the egress with the shadow KSEL and ALPHA
    assign header_slot = slot_number;

    always_ff @(posedge clk) begin
        if (rst) begin
            header_request <= 1'b0;
            header_sent <= 1'b0;
            slot_number <= 16'd0;
        end else begin
            header_request <= start_q;
            if (start_q) begin
                header_sent <= 1'b0;
            end else if (header_done) begin
                header_sent <= 1'b1;
                slot_number <= slot_number + 16'd1;
            end
        end
    end

    // Pass streams, P1(0..7) then P2(0..7), one antenna at a time
    assign p_next_antenna = p_index[2:0];
    assign p_next_second = p_index[3];
    assign p_next_pair = p_index[2:1];

    always_comb begin
        if (!p_next_second) begin
            p_allowed = (p_next_antenna < 3'd2) | c_seen[p_next_antenna - 3'd2];
        end else if (p_next_antenna < 3'd2) begin
            p_allowed = written[2 * p_next_pair] & written[2 * p_next_pair + 1]
                      & (&written[7:6]) & (&r_seen[7:6]);
        end else begin
            p_allowed = written[2 * p_next_pair] & written[2 * p_next_pair + 1]
                      & f_seen[p_next_antenna - 3'd2];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            p_index <= 5'd0;
            p_busy <= 1'b0;
            p_chips <= 10'd0;
            p_command <= 1'b0;
            p_antenna <= 3'd0;
            p_pass <= 1'b0;
        end else begin
            p_command <= 1'b0;
            if (start_q) begin
                p_index <= 5'd0;
                p_busy <= 1'b0;
            end else if (busy && !p_busy && !p_index[4] && p_allowed) begin
                p_command <= 1'b1;
                p_antenna <= p_next_antenna;
                p_pass <= p_next_second;
                p_busy <= 1'b1;
                p_chips <= 10'd0;
            end else if (p_busy && p_stream_valid) begin
                p_chips <= p_chips + 10'd1;
                if (p_chips == STREAM_LAST) begin
                    p_busy <= 1'b0;
                    p_index <= p_index + 5'd1;
                end
            end
        end
    end

    // Censor, reconstruction and final taps, each in antenna order
    assign c_allowed = busy & ~c_busy & ~c_next[3] & p1_seen[c_next[2:0]]
                     & ((c_next[2:0] < 3'd2) | r_seen[c_next[2:0] - 3'd2]);
    assign r_allowed = busy & ~r_busy & ~r_next[3] & c_seen[r_next[2:0]];
    assign f_allowed = busy & ~f_busy & ~f_next[3] & p2_seen[f_next[2:0]] & header_sent;

    always_ff @(posedge clk) begin
        if (rst) begin
            p1_seen <= 8'h00;
            p2_seen <= 8'h00;
            c_seen <= 8'h00;
            r_seen <= 8'h00;
            f_seen <= 8'h00;
            c_next <= 4'd0;
            r_next <= 4'd0;
            f_next <= 4'd0;
            c_busy <= 1'b0;
            r_busy <= 1'b0;
            f_busy <= 1'b0;
            c_start <= 1'b0;
            r_start <= 1'b0;
            f_start <= 1'b0;
            c_antenna <= 3'd0;
            r_antenna <= 3'd0;
            f_antenna <= 3'd0;
        end else begin
            c_start <= c_allowed;
            r_start <= r_allowed;
            f_start <= f_allowed;
            if (start_q) begin
                p1_seen <= 8'h00;
                p2_seen <= 8'h00;
                c_seen <= 8'h00;
                r_seen <= 8'h00;
                f_seen <= 8'h00;
                c_next <= 4'd0;
                r_next <= 4'd0;
                f_next <= 4'd0;
                c_busy <= 1'b0;
                r_busy <= 1'b0;
                f_busy <= 1'b0;
            end else begin
                if (p1_done) begin
                    p1_seen[p1_antenna] <= 1'b1;
                end
                if (p2_done) begin
                    p2_seen[p2_antenna] <= 1'b1;
                end
                if (c_allowed) begin
                    c_busy <= 1'b1;
                    c_antenna <= c_next[2:0];
                end else if (c_done) begin
                    c_busy <= 1'b0;
                    c_seen[c_next[2:0]] <= 1'b1;
                    c_next <= c_next + 4'd1;
                end
                if (r_allowed) begin
                    r_busy <= 1'b1;
                    r_antenna <= r_next[2:0];
                end else if (r_done) begin
                    r_busy <= 1'b0;
                    r_seen[r_next[2:0]] <= 1'b1;
                    r_next <= r_next + 4'd1;
                end
                if (f_allowed) begin
                    f_busy <= 1'b1;
                    f_antenna <= f_next[2:0];
                end else if (f_done) begin
                    f_busy <= 1'b0;
                    f_seen[f_next[2:0]] <= 1'b1;
                    f_next <= f_next + 4'd1;
                end
            end
        end
    end

    // Reconstruction written once the bank's last chip of an antenna has reached its slice
    always_ff @(posedge clk) begin
        if (rst) begin
            recon_last <= 1'b0;
            recon_last_antenna <= 3'd0;
            write_lag <= 4'd0;
            write_antenna <= 3'd0;
            written <= 8'h00;
        end else begin
            recon_last <= recon_valid & (recon_index == 7'd127);
            recon_last_antenna <= recon_antenna;
            if (start_q) begin
                write_lag <= 4'd0;
                written <= 8'h00;
            end else if (recon_last) begin
                write_lag <= WRITE_LAG;
                write_antenna <= recon_last_antenna;
            end else if (write_lag != 4'd0) begin
                write_lag <= write_lag - 4'd1;
                if (write_lag == 4'd1) begin
                    written[write_antenna] <= 1'b1;
                end
            end
        end
    end

    // Covariance, its send, and the release of the slot's half
    assign v_allowed = busy & ~v_started & (&written);
    assign send_allowed = busy & ~send_started & v_finished & f_seen[7] & ~f_busy & result_drained;
    assign release_allowed = busy & ~released & v_finished & p_index[4];

    always_ff @(posedge clk) begin
        if (rst) begin
            v_started <= 1'b0;
            v_finished <= 1'b0;
            send_started <= 1'b0;
            released <= 1'b0;
            v_start <= 1'b0;
            send_start <= 1'b0;
            half_release <= 1'b0;
        end else begin
            v_start <= v_allowed;
            send_start <= send_allowed;
            half_release <= release_allowed;
            if (start_q) begin
                v_started <= 1'b0;
                v_finished <= 1'b0;
                send_started <= 1'b0;
                released <= 1'b0;
            end else begin
                if (v_allowed) begin
                    v_started <= 1'b1;
                end
                if (v_done) begin
                    v_finished <= 1'b1;
                end
                if (send_allowed) begin
                    send_started <= 1'b1;
                end
                if (release_allowed) begin
                    released <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(busy && end_seen && !released))
            else $error("sequencer: slot ended before its half was released");
            assert (!(c_done && !c_busy))
            else $error("sequencer: censor done with none running");
            assert (!(r_done && !r_busy))
            else $error("sequencer: reconstruction done with none running");
            assert (!(f_done && !f_busy))
            else $error("sequencer: final taps done with none running");
            assert (!(p_stream_valid && !p_busy))
            else $error("sequencer: pass chip with no pass running");
        end
    end

endmodule
