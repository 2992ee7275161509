// Reconstruction bank. Each antenna's 128 kept taps pass G times, and in group
// g lane l accumulates chip g*LANES + l while the code ring turns one place per
// tap. Taps and symbols reach the lanes through a root stage, a feed stage and
// one register stage per cluster of eight lanes. At the end of a group the
// lanes' sums move to shadow registers, which then shift one chip a cycle
// towards lane 0 and leave in rising index, saturated to 16 bits on the way out.
module reconstruction_bank #(
    parameter int LANES = 32
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic [255:0] code,
    input  logic code_load,
    input  logic in_valid,
    input  logic [2:0] in_antenna,
    input  logic signed [15:0] in_i,
    input  logic signed [15:0] in_q,
    output logic out_valid,
    output logic [2:0] out_antenna,
    output logic [6:0] out_index,
    output logic [15:0] out_i,
    output logic [15:0] out_q
);

    localparam int GROUPS = (128 + LANES - 1) / LANES;
    localparam int CLUSTERS = LANES / 8;
    localparam int LAST_CLUSTERS = (128 - (GROUPS - 1) * LANES) / 8;
    localparam int GROUP_BITS = $clog2(GROUPS);
    localparam int LANE_BITS = $clog2(LANES);

    // Ring place read by a lane in a group. The lane that owns chip n needs
    // m[(n - k) mod 128] while the ring holds m[(i - k) mod 128] for tap k,
    // so it reads place n.
    // A masked lane repeats the previous group's place to shrink its select.
    function automatic int ring_place(input int group_number, input int lane);
        int chip_number;
        chip_number = group_number * LANES + lane;
        if (chip_number >= 128) begin
            chip_number = chip_number - LANES;
        end
        return chip_number;
    endfunction

    // sat16 of a 21-bit value
    function automatic logic [15:0] saturate(input logic [20:0] value);
        if (value[20:15] == 6'b000000 || value[20:15] == 6'b111111) begin
            return value[15:0];
        end
        return {value[20], {15{~value[20]}}};
    endfunction

    logic root_clk;
    logic root_valid;
    logic [2:0] root_antenna;
    logic [15:0] root_i;
    logic [15:0] root_q;
    logic [6:0] tap;
    logic [GROUP_BITS-1:0] group;
    logic [255:0] ring;
    logic group_end;

    logic feed_clk;
    logic feed_valid;
    logic feed_tail;
    logic feed_first;
    logic feed_last;
    logic [15:0] feed_i;
    logic [15:0] feed_q;
    logic [1:0] feed_symbol [LANES];

    logic cluster_clk;
    logic cluster_valid [CLUSTERS];
    logic cluster_first [CLUSTERS];
    logic cluster_last [CLUSTERS];
    logic cluster_store [CLUSTERS];
    logic [15:0] cluster_i [CLUSTERS];
    logic [15:0] cluster_q [CLUSTERS];
    logic select_clk;
    logic [3:0] lane_select [LANES];
    logic lane_negate_i [LANES];
    logic lane_negate_q [LANES];
    logic [21:0] shadow_i [LANES];
    logic [21:0] shadow_q [LANES];

    logic unloading;
    logic [LANE_BITS-1:0] unload_lane;
    logic out_clk;

    // Root stage
    always_ff @(posedge clk) begin
        if (rst) begin
            root_valid <= 1'b0;
        end else begin
            root_valid <= in_valid;
        end
    end

    clock_gate u_root_gate (
        .clk(clk),
        .enable(in_valid | rst),
        .test_enable(scan_en),
        .gated_clk(root_clk)
    );

    always_ff @(posedge root_clk) begin
        root_antenna <= in_antenna;
        root_i <= in_i;
        root_q <= in_q;
    end

    // Tap and group of the beat in the root stage
    assign group_end = root_valid && (tap == 7'd127);

    always_ff @(posedge clk) begin
        if (rst) begin
            tap <= 7'd0;
            group <= '0;
        end else if (root_valid) begin
            tap <= tap + 7'd1;
            if (tap == 7'd127) begin
                if (group == GROUP_BITS'(GROUPS - 1)) begin
                    group <= '0;
                end else begin
                    group <= group + 1'b1;
                end
            end
        end
    end

    // The ring may load only between passes. The beat in the root stage may
    // end a pass in the load cycle, because its symbols are taken before the load.
    always_ff @(posedge clk) begin
        if (!rst && code_load) begin
            if (root_valid) begin
                assert (tap == 7'd127 && group == GROUP_BITS'(GROUPS - 1))
                else $error("code ring loaded in the middle of a pass");
            end else begin
                assert (tap == 7'd0 && group == '0)
                else $error("code ring loaded in the middle of a pass");
            end
        end
    end

    code_ring #(
        .STEP(-1)
    ) u_ring (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .code(code),
        .load(code_load),
        .advance(root_valid),
        .ring(ring)
    );

    // Antenna of the group that ends, held while it unloads
    always_ff @(posedge clk) begin
        if (group_end) begin
            out_antenna <= root_antenna;
        end
    end

    // Feed stage
    // The ring sits with the code registers, about a millimetre from the lanes,
    // so taps and symbols take one more register stage on the way.
    always_ff @(posedge clk) begin
        if (rst) begin
            feed_valid <= 1'b0;
        end else begin
            feed_valid <= root_valid;
        end
    end

    clock_gate u_feed_gate (
        .clk(clk),
        .enable(root_valid | rst),
        .test_enable(scan_en),
        .gated_clk(feed_clk)
    );

    always_ff @(posedge feed_clk) begin
        feed_tail <= (group == GROUP_BITS'(GROUPS - 1));
        feed_first <= (tap == 7'd0);
        feed_last <= (tap == 7'd127);
        feed_i <= root_i;
        feed_q <= root_q;
    end

    // Symbol select, registered in the feed stage and again per lane in the cluster stage, where it
    // becomes the lane's one-hot operand select and negate bits: j^s negates I for s = 1, 2 and Q for
    // s = 2, 3.
    clock_gate u_select_gate (
        .clk(clk),
        .enable(feed_valid | rst),
        .test_enable(scan_en),
        .gated_clk(select_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_symbol
        logic [1:0] choice [GROUPS];

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            assign choice[g] = ring[2 * ring_place(g, lane) +: 2];
        end

        always_ff @(posedge feed_clk) begin
            feed_symbol[lane] <= choice[group];
        end

        always_ff @(posedge select_clk) begin
            lane_select[lane] <= 4'd1 << feed_symbol[lane];
            lane_negate_i[lane] <= feed_symbol[lane][1] ^ feed_symbol[lane][0];
            lane_negate_q[lane] <= feed_symbol[lane][1];
        end
    end

    // Cluster stage taps
    // The clusters share one gate. A gate for each cluster would write each of these arrays on three clocks,
    // which reads as a multi-clock memory instead of registers.
    clock_gate u_cluster_gate (
        .clk(clk),
        .enable(feed_valid | rst),
        .test_enable(scan_en),
        .gated_clk(cluster_clk)
    );

    for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
        logic lane_clk;
        logic shadow_clk;

        // Cluster stage. Clusters past chip 127 sit out the last group.
        always_ff @(posedge clk) begin
            if (rst) begin
                cluster_valid[c] <= 1'b0;
                cluster_store[c] <= 1'b0;
            end else begin
                cluster_valid[c] <= feed_valid && (c < LAST_CLUSTERS || !feed_tail);
                cluster_store[c] <= cluster_valid[c] && cluster_last[c];
            end
        end

        always_ff @(posedge cluster_clk) begin
            cluster_first[c] <= feed_first;
            cluster_last[c] <= feed_last;
            cluster_i[c] <= feed_i;
            cluster_q[c] <= feed_q;
        end

        clock_gate u_lane_gate (
            .clk(clk),
            .enable(cluster_valid[c] | rst),
            .test_enable(scan_en),
            .gated_clk(lane_clk)
        );

        clock_gate u_shadow_gate (
            .clk(clk),
            .enable(cluster_store[c] | unloading | rst),
            .test_enable(scan_en),
            .gated_clk(shadow_clk)
        );

        for (genvar j = 0; j < 8; j++) begin : g_lane
            reconstruction_lane u_lane (
                .lane_clk(lane_clk),
                .shadow_clk(shadow_clk),
                .first(cluster_first[c]),
                .store(cluster_store[c]),
                .select(lane_select[8 * c + j]),
                .negate_i(lane_negate_i[8 * c + j]),
                .negate_q(lane_negate_q[8 * c + j]),
                .tap_i(cluster_i[c]),
                .tap_q(cluster_q[c]),
                .complement_i(~cluster_i[c]),
                .complement_q(~cluster_q[c]),
                .next_i(shadow_i[(8 * c + j + 1) % LANES]),
                .next_q(shadow_q[(8 * c + j + 1) % LANES]),
                .chip_i(shadow_i[8 * c + j]),
                .chip_q(shadow_q[8 * c + j])
            );
        end
    end

    // Unload. The shadows load in the cycle after a group's last tap leaves
    // the cluster stage, and unloading starts the cycle after that. Lane 0
    // holds the next chip to send.
    // out_index holds the last index sent, so it resets to 127 and the first
    // chip after reset is 0. The last group stops at index 127.
    always_ff @(posedge clk) begin
        if (rst) begin
            unloading <= 1'b0;
            unload_lane <= '0;
            out_valid <= 1'b0;
            out_index <= 7'd127;
        end else begin
            out_valid <= unloading;
            if (unloading) begin
                out_index <= out_index + 7'd1;
                if (unload_lane == LANE_BITS'(LANES - 1) || out_index == 7'd126) begin
                    unloading <= 1'b0;
                    unload_lane <= '0;
                end else begin
                    unload_lane <= unload_lane + 1'b1;
                end
            end else if (cluster_store[0]) begin
                unloading <= 1'b1;
            end
        end
    end

    // Lane 0's last carry goes into its high half here, giving sum >>> 3 in 21 bits
    clock_gate u_out_gate (
        .clk(clk),
        .enable(unloading | rst),
        .test_enable(scan_en),
        .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_i <= saturate({shadow_i[0][20:9] + {11'd0, shadow_i[0][21]}, shadow_i[0][8:0]});
        out_q <= saturate({shadow_q[0][20:9] + {11'd0, shadow_q[0][21]}, shadow_q[0][8:0]});
    end

endmodule
