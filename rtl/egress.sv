// Result egress with the 16-entry FIFO, its credits and the result stream port.
// A producer claims a place with a one-cycle issue while result_credit is high and pushes the
// beat some cycles later, so the FIFO never overflows while the receiver stalls. The sequencer
// runs one producer at a time, and beats leave in the order they were pushed. The port registers
// load from the FIFO's head register, so m_res_tready only reaches clock gate enables and a few
// control flops.
module egress #(
    parameter int LANES = 32
) (
    input  logic clk,
    input  logic rst,
    input  logic port_rst,
    input  logic scan_en,

    input  logic header_request,
    input  logic [15:0] header_slot,
    input  logic [1:0] header_ksel,
    input  logic [7:0] header_alpha,
    input  logic header_frame_err,
    output logic header_done,
    input  logic threshold_issue,
    input  logic threshold_valid,
    input  logic [63:0] threshold_data,
    input  logic [1:0] threshold_user,
    input  logic covariance_issue,
    input  logic covariance_valid,
    input  logic [63:0] covariance_data,
    input  logic [1:0] covariance_user,
    input  logic covariance_last,

    output logic result_credit,
    output logic result_idle,

    output logic [63:0] m_res_tdata,
    output logic [1:0] m_res_tuser,
    output logic m_res_tvalid,
    output logic m_res_tlast,
    input  logic m_res_tready
);

    localparam int DEPTH = 16;

    logic header_pending;
    logic [15:0] beat_slot;
    logic [1:0] beat_ksel;
    logic [7:0] beat_alpha;
    logic beat_frame_err;
    logic [63:0] header_beat;
    logic header_push;
    logic issue;
    logic issue_q;
    logic push;
    logic [66:0] push_beat;
    logic [66:0] head;
    logic head_valid;
    logic [4:0] entries;
    logic [4:0] pending;
    logic [4:0] pending_next;
    logic [5:0] claimed_next;
    logic advance;
    logic take;
    logic fetch;
    logic tvalid_q;
    logic credit_q;
    logic storage_clk;
    logic head_clk;
    logic port_clk;

    logic holding;
    logic [66:0] held_beat;

    // Header of a new slot. The sequencer sits at the far end of the die, so its request and
    // fields arrive through a register here and the header takes a free place directly.
    always_ff @(posedge clk) begin
        if (rst) begin
            header_pending <= 1'b0;
            header_done <= 1'b0;
        end else begin
            header_pending <= header_request | (header_pending & ~header_push);
            header_done <= header_push;
        end
    end

    always_ff @(posedge clk) begin
        if (header_request) begin
            beat_slot <= header_slot;
            beat_ksel <= header_ksel;
            beat_alpha <= header_alpha;
            beat_frame_err <= header_frame_err;
        end
    end

    assign header_beat = {23'h0, beat_frame_err, 8'(LANES), beat_alpha, 6'h0, beat_ksel, beat_slot};

    assign header_push = header_pending & credit_q;

    assign issue = threshold_issue | covariance_issue;
    assign push = header_push | threshold_valid | covariance_valid;

    always_comb begin
        push_beat = {header_beat, 2'd0, 1'b0};
        if (threshold_valid) begin
            push_beat = {threshold_data, threshold_user, 1'b0};
        end
        if (covariance_valid) begin
            push_beat = {covariance_data, covariance_user, covariance_last};
        end
    end

    // The port registers load when a beat is taken or offered, and hold while the port stays empty
    assign advance = ~tvalid_q | m_res_tready;
    assign take = head_valid & advance;

    clock_gate u_storage_gate (
        .clk(clk),
        .enable(push | rst),
        .test_enable(scan_en),
        .gated_clk(storage_clk)
    );

    clock_gate u_head_gate (
        .clk(clk),
        .enable(fetch | rst),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    clock_gate u_port_gate (
        .clk(clk),
        .enable((advance & (head_valid | tvalid_q)) | rst),
        .test_enable(scan_en),
        .gated_clk(port_clk)
    );

    result_fifo #(
        .WIDTH(67),
        .DEPTH(DEPTH)
    ) u_fifo (
        .clk(clk),
        .storage_clk(storage_clk),
        .head_clk(head_clk),
        .rst(rst),
        .push(push),
        .push_data(push_beat),
        .take(take),
        .fetch(fetch),
        .head(head),
        .head_valid(head_valid),
        .count(entries)
    );

    // Credits
    // The producers' issue is registered here, so it is counted a cycle late, and one place is kept
    // back for an issue that the count has not seen yet. The FIFO's fetch is left out of the count,
    // which can hold a credit back for one cycle but keeps m_res_tready out of this path.
    assign pending_next = pending + {4'd0, issue_q} - {4'd0, push & ~header_push};
    assign claimed_next = {1'b0, pending_next} + {1'b0, entries} + {5'd0, push};

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_q <= 1'b0;
            pending <= 5'd0;
            credit_q <= 1'b0;
        end else begin
            issue_q <= issue;
            pending <= pending_next;
            credit_q <= claimed_next < 6'(DEPTH - 1);
        end
    end

    assign result_credit = credit_q;
    assign result_idle = (pending == 5'd0) & ~issue_q;

    // Stream port
    always_ff @(posedge clk) begin
        if (rst) begin
            tvalid_q <= 1'b0;
        end else if (advance) begin
            tvalid_q <= head_valid;
        end
    end

    always_ff @(posedge port_clk) begin
        if (rst) begin
            m_res_tdata <= 64'h0;
            m_res_tuser <= 2'd0;
            m_res_tlast <= 1'b0;
        end else begin
            m_res_tdata <= head[66:3];
            // Kind and last stay known while no beat is offered, because the
            // head register holds no reset value
            m_res_tuser <= head_valid ? head[2:1] : 2'd0;
            m_res_tlast <= head_valid & head[0];
        end
    end

    // The valid is dropped from the first cycle of a core reset
    assign m_res_tvalid = tvalid_q & ~port_rst;

    // Checks
    always_ff @(posedge clk) begin
        if (rst) begin
            holding <= 1'b0;
        end else begin
            holding <= tvalid_q & ~m_res_tready;
        end
        held_beat <= {m_res_tdata, m_res_tuser, m_res_tlast};
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(threshold_issue && covariance_issue))
            else $error("egress: two producers issued in one cycle");
            assert (!(header_pending && (issue || pending != 5'd0)))
            else $error("egress: a producer runs while the header waits");
            assert (2'(header_push) + 2'(threshold_valid) + 2'(covariance_valid) <= 2'd1)
            else $error("egress: two producers pushed in one cycle");
            assert (!(push && entries == 5'(DEPTH) && !fetch))
            else $error("egress: push into a full FIFO");
            assert (!((threshold_valid || covariance_valid) && pending == 5'd0 && !issue_q))
            else $error("egress: push without an issue");
            assert (!(holding && tvalid_q && {m_res_tdata, m_res_tuser, m_res_tlast} != held_beat))
            else $error("egress: beat changed while the receiver held it");
        end
    end

endmodule
