// Sample ingress with framing, slot halves and the write credits of the eight midamble buffers.
// Beats are counted from each s_smp_tlast, and a packet is stored only if it starts aligned with
// ENABLE high and a half of the midamble memories is free. Each stored beat goes east to the write
// buffer beside its macro against a credit for that buffer. We offer a completed half to the
// sequencer once every credit has come back, which means that all its writes have landed. The port
// itself is a two-entry buffer beside the pins with a registered ready, because the inputs arrive
// 3.7 ns into the cycle and the framing logic sits far to the east.
module ingress #(
    parameter int BUFFER_DEPTH = 4
) (
    input  logic clk,
    input  logic rst,
    input  logic port_rst,
    input  logic scan_en,

    input  logic [23:0] s_smp_tdata,
    input  logic s_smp_tvalid,
    input  logic s_smp_tlast,
    output logic s_smp_tready,

    input  logic enable,
    output logic frame_error,

    output logic beat_valid,
    output logic [2:0] beat_antenna,
    output logic [6:0] beat_chip,
    output logic beat_half,
    output logic [23:0] beat_data,
    input  logic [7:0] credit_return,

    output logic slot_ready,
    output logic slot_ready_half,
    input  logic slot_start,
    input  logic half_release
);

    localparam int CREDIT_BITS = $clog2(BUFFER_DEPTH + 1);

    localparam logic [2:0] HALF_FREE = 3'd0;
    localparam logic [2:0] HALF_FILLING = 3'd1;
    localparam logic [2:0] HALF_DRAINING = 3'd2;
    localparam logic [2:0] HALF_FULL = 3'd3;
    localparam logic [2:0] HALF_BUSY = 3'd4;

    typedef struct packed {
        logic aligned;
        logic [9:0] beat;
        logic storing;
        logic fill_half;
        logic [1:0][2:0] half_state;
        logic [7:0][CREDIT_BITS-1:0] credit;
        logic ready_half;
        logic tready;
        logic store_next;
        logic frame_error;
        logic stored;
    } step_t;

    logic aligned;
    logic [9:0] beat;
    logic storing;
    logic fill_half;
    logic [1:0][2:0] half_state;
    logic [7:0][CREDIT_BITS-1:0] credit;
    logic ready_half;
    logic tready_q;
    logic store_next_q;

    step_t idle_step;
    step_t body_step;
    step_t last_step;
    step_t step;
    logic take;
    logic target_half;
    logic data_clk;

    logic port_ready;
    logic port_take;
    logic [1:0] port_count;
    logic [1:0] port_count_next;
    logic [24:0] port_entry [2];
    logic port_write;
    logic port_read;
    logic [24:0] port_head;
    logic port_valid;
    logic port_last;
    logic [23:0] port_data;

    // State after the next edge, for one guess of the beat on the port
    function automatic step_t advance(input logic beat_taken, input logic beat_last);
        step_t next;
        logic last_position;
        logic packet_start;
        logic early_last;
        logic late_last;
        logic complete;
        logic store_this;
        logic free_half;
        logic credits_home;
        logic any_free;
        logic any_draining;

        last_position = (beat == 10'd1023);
        packet_start = aligned & (beat == 10'd0);
        early_last = aligned & beat_last & ~last_position;
        late_last = aligned & ~beat_last & last_position;
        complete = aligned & beat_last & last_position;
        store_this = aligned & enable & (packet_start ? store_next_q : storing);
        free_half = (half_state[0] == HALF_FREE) ? 1'b0 : 1'b1;

        credits_home = 1'b1;
        for (int m = 0; m < 8; m++) begin
            if (credit[m] != CREDIT_BITS'(BUFFER_DEPTH)) begin
                credits_home = 1'b0;
            end
        end

        // Framing
        next.aligned = aligned;
        next.beat = beat;
        next.storing = storing & enable;
        next.fill_half = fill_half;
        if (beat_taken) begin
            if (!aligned) begin
                next.aligned = beat_last;
                next.beat = 10'd0;
            end else if (early_last || complete) begin
                next.beat = 10'd0;
                next.storing = 1'b0;
            end else if (late_last) begin
                next.aligned = 1'b0;
                next.beat = 10'd0;
                next.storing = 1'b0;
            end else begin
                next.beat = beat + 10'd1;
                next.storing = store_this;
                if (packet_start) begin
                    next.fill_half = free_half;
                end
            end
        end

        // Credits come back when a buffer writes its macro
        for (int m = 0; m < 8; m++) begin
            next.credit[m] = credit[m] + CREDIT_BITS'(credit_return[m]);
            if (beat_taken && store_this && beat[9:7] == 3'(m)) begin
                next.credit[m] = next.credit[m] - 1'b1;
            end
        end

        // Slot halves
        for (int h = 0; h < 2; h++) begin
            next.half_state[h] = half_state[h];
            case (half_state[h])
                HALF_FREE: begin
                    if (beat_taken && store_this && packet_start && !early_last && free_half == 1'(h)) begin
                        next.half_state[h] = HALF_FILLING;
                    end
                end
                HALF_FILLING: begin
                    if (!enable || (beat_taken && (early_last || late_last))) begin
                        next.half_state[h] = HALF_FREE;
                    end else if (beat_taken && complete && store_this) begin
                        next.half_state[h] = HALF_DRAINING;
                    end
                end
                HALF_DRAINING: begin
                    if (!enable) begin
                        next.half_state[h] = HALF_FREE;
                    end else if (credits_home) begin
                        next.half_state[h] = HALF_FULL;
                    end
                end
                HALF_FULL: begin
                    // The sequencer's start arrives a cycle after its decision, which it took
                    // while ENABLE was still set, so it wins over a clear of ENABLE here.
                    if (slot_start && ready_half == 1'(h)) begin
                        next.half_state[h] = HALF_BUSY;
                    end else if (!enable) begin
                        next.half_state[h] = HALF_FREE;
                    end
                end
                default: begin
                    if (half_release) begin
                        next.half_state[h] = HALF_FREE;
                    end
                end
            endcase
        end

        // The oldest complete half goes to the sequencer first
        next.ready_half = ready_half;
        if (next.half_state[ready_half] != HALF_FULL && next.half_state[~ready_half] == HALF_FULL) begin
            next.ready_half = ~ready_half;
        end

        // A new packet waits until the previous one has landed and a half is free
        any_free = (next.half_state[0] == HALF_FREE) | (next.half_state[1] == HALF_FREE);
        any_draining = (next.half_state[0] == HALF_DRAINING) | (next.half_state[1] == HALF_DRAINING);
        next.store_next = 1'b0;
        next.tready = 1'b1;
        if (next.aligned && next.beat == 10'd0 && enable) begin
            next.store_next = any_free & ~any_draining;
            next.tready = next.store_next & (next.credit[0] != '0);
        end else if (next.aligned && next.storing) begin
            next.tready = (next.credit[next.beat[9:7]] != '0);
        end

        next.frame_error = beat_taken & (early_last | late_last);
        next.stored = beat_taken & store_this;
        return next;
    endfunction

    // Port buffer
    // Two entries written and read in turn, so the port inputs only reach the write enables
    assign port_take = s_smp_tvalid & port_ready;
    assign port_count_next = port_count + {1'b0, port_take} - {1'b0, take};

    always_ff @(posedge clk) begin
        if (rst) begin
            port_count <= 2'd0;
            port_ready <= 1'b1;
            port_write <= 1'b0;
            port_read <= 1'b0;
        end else begin
            port_count <= port_count_next;
            port_ready <= (port_count_next != 2'd2);
            port_write <= port_write ^ port_take;
            port_read <= port_read ^ take;
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 2; entry++) begin
            if (port_take && port_write == 1'(entry)) begin
                port_entry[entry] <= {s_smp_tlast, s_smp_tdata};
            end
        end
    end

    assign port_head = port_entry[port_read];
    assign port_valid = (port_count != 2'd0);
    assign port_last = port_head[24];
    assign port_data = port_head[23:0];

    // The beat at the port buffer's head only chooses among the three outcomes
    always_comb begin
        idle_step = advance(1'b0, 1'b0);
        body_step = advance(1'b1, 1'b0);
        last_step = advance(1'b1, 1'b1);
    end

    assign take = port_valid & tready_q;
    assign step = !take ? idle_step : (port_last ? last_step : body_step);

    always_ff @(posedge clk) begin
        if (rst) begin
            aligned <= 1'b0;
            beat <= 10'd0;
            storing <= 1'b0;
            fill_half <= 1'b0;
            half_state <= {HALF_FREE, HALF_FREE};
            credit <= {8{CREDIT_BITS'(BUFFER_DEPTH)}};
            ready_half <= 1'b0;
            tready_q <= 1'b1;
            store_next_q <= 1'b0;
            frame_error <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            aligned <= step.aligned;
            beat <= step.beat;
            storing <= step.storing;
            fill_half <= step.fill_half;
            half_state <= step.half_state;
            credit <= step.credit;
            ready_half <= step.ready_half;
            tready_q <= step.tready;
            store_next_q <= step.store_next;
            frame_error <= step.frame_error;
            beat_valid <= step.stored;
        end
    end

    // Beat bus towards the slices
    assign target_half = (aligned && beat == 10'd0) ? (half_state[0] != HALF_FREE) : fill_half;

    clock_gate u_gate (
        .clk(clk),
        .enable(step.stored | rst),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        beat_antenna <= beat[9:7];
        beat_chip <= beat[6:0];
        beat_half <= target_half;
        beat_data <= port_data;
    end

    assign slot_ready = (half_state[0] == HALF_FULL) | (half_state[1] == HALF_FULL);
    assign slot_ready_half = ready_half;

    // Ready is dropped from the first cycle of a core reset and rises as it ends
    assign s_smp_tready = port_ready & ~port_rst;

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(step.stored && credit[beat[9:7]] == '0))
            else $error("ingress: beat stored without a credit");
            assert (!(slot_start && !slot_ready))
            else $error("ingress: slot started with no complete half");
            assert (!(half_release && half_state[0] != HALF_BUSY && half_state[1] != HALF_BUSY))
            else $error("ingress: release with no half in use");
        end
    end

endmodule
