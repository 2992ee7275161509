// Correlator bank. Each antenna's 128 chips pass G times, and in group g lane l
// accumulates tap g*LANES + l while the code ring turns one place per chip.
// Chips and symbols reach the lanes through a root stage and one register stage
// per cluster of eight lanes. At the end of a group the lanes' sums move to
// shadow registers, which then shift one tap a cycle towards lane 0 and leave
// in rising index.
module correlator_bank #(
    parameter int LANES = 32
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic [255:0] code,
    input  logic code_load,
    input  logic in_valid,
    input  logic [2:0] in_antenna,
    input  logic in_pass,
    input  logic signed [12:0] in_i,
    input  logic signed [12:0] in_q,
    output logic tap_valid,
    output logic [2:0] tap_antenna,
    output logic tap_pass,
    output logic [6:0] tap_index,
    output logic [15:0] tap_i,
    output logic [15:0] tap_q
);

    localparam int GROUPS = (128 + LANES - 1) / LANES;
    localparam int CLUSTERS = LANES / 8;
    localparam int LAST_CLUSTERS = (128 - (GROUPS - 1) * LANES) / 8;
    localparam int GROUP_BITS = $clog2(GROUPS);
    localparam int LANE_BITS = $clog2(LANES);

    // Ring place read by a lane in a group. The lane that owns tap k needs
    // m[(n - k) mod 128] while the ring holds m[(i + n) mod 128] for chip n,
    // so it reads place (-k) mod 128.
    // A masked lane repeats the previous group's place to shrink its select.
    function automatic int ring_place(input int group_number, input int lane);
        int tap;
        tap = group_number * LANES + lane;
        if (tap >= 128) begin
            tap = tap - LANES;
        end
        return (128 - tap) % 128;
    endfunction

    logic root_clk;
    logic root_valid;
    logic [2:0] root_antenna;
    logic root_pass;
    logic [12:0] root_i;
    logic [12:0] root_q;
    logic [6:0] chip;
    logic [GROUP_BITS-1:0] group;
    logic [255:0] ring;
    logic group_end;

    logic cluster_clk;
    logic cluster_valid [CLUSTERS];
    logic cluster_first [CLUSTERS];
    logic cluster_last [CLUSTERS];
    logic cluster_store [CLUSTERS];
    logic [12:0] cluster_i [CLUSTERS];
    logic [12:0] cluster_q [CLUSTERS];
    logic [1:0] symbol [LANES];
    logic [16:0] shadow_i [LANES];
    logic [16:0] shadow_q [LANES];

    logic unloading;
    logic [LANE_BITS-1:0] unload_lane;
    logic tap_clk;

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
        root_pass <= in_pass;
        root_i <= in_i;
        root_q <= in_q;
    end

    // Chip and group of the beat in the root stage
    assign group_end = root_valid && (chip == 7'd127);

    always_ff @(posedge clk) begin
        if (rst) begin
            chip <= 7'd0;
            group <= '0;
        end else if (root_valid) begin
            chip <= chip + 7'd1;
            if (chip == 7'd127) begin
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
                assert (chip == 7'd127 && group == GROUP_BITS'(GROUPS - 1))
                else $error("code ring loaded in the middle of a pass");
            end else begin
                assert (chip == 7'd0 && group == '0)
                else $error("code ring loaded in the middle of a pass");
            end
        end
    end

    code_ring #(
        .STEP(1)
    ) u_ring (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .code(code),
        .load(code_load),
        .advance(root_valid),
        .ring(ring)
    );

    // Antenna and pass of the group that ends, held while it unloads
    always_ff @(posedge clk) begin
        if (group_end) begin
            tap_antenna <= root_antenna;
            tap_pass <= root_pass;
        end
    end

    // Cluster stage gate
    // The clusters share one gate. A gate for each cluster would write each of the stage's arrays on three
    // clocks, which reads as a multi-clock memory instead of registers.
    clock_gate u_cluster_gate (
        .clk(clk),
        .enable(root_valid | rst),
        .test_enable(scan_en),
        .gated_clk(cluster_clk)
    );

    // Symbol select, registered per lane in the cluster stage
    for (genvar lane = 0; lane < LANES; lane++) begin : g_symbol
        logic [1:0] choice [GROUPS];

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            assign choice[g] = ring[2 * ring_place(g, lane) +: 2];
        end

        always_ff @(posedge cluster_clk) begin
            symbol[lane] <= choice[group];
        end
    end

    for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
        logic lane_clk;
        logic shadow_clk;

        // Cluster stage. Clusters past tap 127 sit out the last group.
        always_ff @(posedge clk) begin
            if (rst) begin
                cluster_valid[c] <= 1'b0;
                cluster_store[c] <= 1'b0;
            end else begin
                cluster_valid[c] <= root_valid && (c < LAST_CLUSTERS || group != GROUP_BITS'(GROUPS - 1));
                cluster_store[c] <= cluster_valid[c] && cluster_last[c];
            end
        end

        always_ff @(posedge cluster_clk) begin
            cluster_first[c] <= (chip == 7'd0);
            cluster_last[c] <= (chip == 7'd127);
            cluster_i[c] <= root_i;
            cluster_q[c] <= root_q;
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
            correlator_lane u_lane (
                .lane_clk(lane_clk),
                .shadow_clk(shadow_clk),
                .first(cluster_first[c]),
                .store(cluster_store[c]),
                .symbol(symbol[8 * c + j]),
                .sample_i(cluster_i[c]),
                .sample_q(cluster_q[c]),
                .complement_i(~cluster_i[c]),
                .complement_q(~cluster_q[c]),
                .next_i(shadow_i[(8 * c + j + 1) % LANES]),
                .next_q(shadow_q[(8 * c + j + 1) % LANES]),
                .tap_i(shadow_i[8 * c + j]),
                .tap_q(shadow_q[8 * c + j])
            );
        end
    end

    // Unload. The shadows load in the cycle after a group's last chip leaves
    // the cluster stage, and unloading starts the cycle after that. Lane 0
    // holds the next tap to send.
    // tap_index holds the last index sent, so it resets to 127 and the first
    // tap after reset is 0. The last group stops at index 127.
    always_ff @(posedge clk) begin
        if (rst) begin
            unloading <= 1'b0;
            unload_lane <= '0;
            tap_valid <= 1'b0;
            tap_index <= 7'd127;
        end else begin
            tap_valid <= unloading;
            if (unloading) begin
                tap_index <= tap_index + 7'd1;
                if (unload_lane == LANE_BITS'(LANES - 1) || tap_index == 7'd126) begin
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

    // Lane 0's last carry goes into its high half here, giving sum >>> 4
    clock_gate u_tap_gate (
        .clk(clk),
        .enable(unloading | rst),
        .test_enable(scan_en),
        .gated_clk(tap_clk)
    );

    always_ff @(posedge tap_clk) begin
        tap_i <= {shadow_i[0][15:6] + {9'd0, shadow_i[0][16]}, shadow_i[0][5:0]};
        tap_q <= {shadow_q[0][15:6] + {9'd0, shadow_q[0][16]}, shadow_q[0][5:0]};
    end

endmodule
