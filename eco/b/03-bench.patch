diff --git a/tb/balkhash_ce_tb.sv b/tb/balkhash_ce_tb.sv
index 9e6b17c..82a9e31 100644
--- a/tb/balkhash_ce_tb.sv
+++ b/tb/balkhash_ce_tb.sv
@@ -120,6 +120,7 @@ module balkhash_ce_tb;
 
     // Run options
     string test_name = "workload";
+    string cases_folder = "tests/cases";
     int unsigned seed = 1;
     real period_ns = 7.44;
     int lanes = 0;
@@ -657,8 +658,10 @@ module balkhash_ce_tb;
         end
     endfunction
 
-    // Result sink, with optional single-cycle stalls
+    // Result sink, with optional single-cycle stalls, and a hold on the
+    // packet's second-last beat
     bit sink_stalls = 1'b0;
+    bit sink_hold_last = 1'b0;
     int stalled_key = -1;
 
     function automatic bit stall_wanted(input int packet, input int index);
@@ -679,13 +682,33 @@ module balkhash_ce_tb;
         if (m_res_tvalid && !m_res_tready) begin
             stalled_key = key;
         end
-        if (sink_stalls) begin
+        if (sink_hold_last && packet_open && !packet_unchecked
+                && packet_beat == packet_payload(candidate_ksel[0]) - 1) begin
+            m_res_tready <= 1'b0;
+        end else if (sink_stalls) begin
             m_res_tready <= !(stall_wanted(key / 4096, key % 4096) && stalled_key != key);
         end else begin
             m_res_tready <= 1'b1;
         end
     end
 
+    // First edge at which a covariance beat with a part at a 32-bit limit is
+    // offered, which sets COV_SAT at the next edge
+    longint limit_beat_edge = -1;
+    bit port_free = 1'b1;
+
+    function automatic bit at_limit(input logic [31:0] part);
+        return part == 32'h7FFF_FFFF || part == 32'h8000_0000;
+    endfunction
+
+    always @(posedge core_clk) begin : limit_watch
+        if (core_ever_reset && m_res_tvalid && port_free && m_res_tuser == 2'd3
+                && (at_limit(m_res_tdata[31:0]) || at_limit(m_res_tdata[63:32]))) begin
+            limit_beat_edge = cycle;
+        end
+        port_free = !m_res_tvalid || m_res_tready;
+    end
+
     // Core reset effects and the stream checks
     logic [63:0] held_data = '0;
     logic [1:0] held_user = '0;
@@ -1328,11 +1351,115 @@ module balkhash_ce_tb;
         run_plan();
     endtask
 
+    // COV_SAT is set at the edge after a saturated covariance beat is first
+    // offered, so the clear keeps it when that edge is at least one after the
+    // accept edge of the W1C
+    localparam int LIMIT_SET_LATENCY = 1;
+
+    // Queues a K = 16 slot and waits until the receiver holds its second-last
+    // beat, entry (6, 7)
+    task automatic play_to_second_last(input int case_number);
+        sink_hold_last = 1'b1;
+        queue_packet(case_number, PACKET_NORMAL);
+        while (!(packet_open && !packet_unchecked && packet_beat == packet_payload(3) - 1 && m_res_tvalid)) begin
+            step();
+        end
+        wait_cycles(16);
+    endtask
+
     task automatic run_saturation();
+        bit results [int];
+        bit completed;
+        logic [31:0] data;
+        int offset;
+
+        // No entry saturates, then every entry of the second slot does
         plan_slot(13, CODE_A, 2, 8'h00);
+        run_plan();
+        expect_register(ADDRESS_STATUS, 32'h0);
+        plan.delete();
         plan_slot(14, CODE_MINUS, 3, 8'h10);
         plan_slot(14, CODE_MINUS, 1, 8'hFF);
         run_plan();
+
+        // Reads, writes of 0, a write without byte 0 and a register reset keep it
+        expect_register(ADDRESS_STATUS, 32'h4);
+        expect_register(ADDRESS_STATUS, 32'h4);
+        write_register(ADDRESS_STATUS, 32'h0000_0003);
+        write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'b1110);
+        expect_register(ADDRESS_STATUS, 32'h4);
+        pulse_reset(1'b0, 1'b1);
+        wait_cycles(8);
+        expect_register(ADDRESS_STATUS, 32'h4);
+
+        // A core reset alone clears it
+        pulse_reset(1'b1, 1'b0);
+        wait_cycles(8);
+        expect_register(ADDRESS_STATUS, 32'h0);
+
+        // W1C against the only saturated beat at every offset. The receiver
+        // holds entry (6, 7), and entry (7, 7) is offered when it lets go.
+        realign();
+        apply_setting(CODE_MINUS, 3, 8'h10);
+        set_enable(1'b1);
+        for (offset = -5; offset <= 4; offset++) begin
+            write_register(ADDRESS_STATUS, 32'h4);
+            play_to_second_last(15);
+            expect_register(ADDRESS_STATUS, 32'h0);
+            limit_beat_edge = -1;
+            write_accept_edge = -1;
+            axi_step();
+            fork
+                begin
+                    if (offset < 0) begin
+                        wait_cycles(-offset);
+                    end
+                    axi_write(ADDRESS_STATUS, 32'h4, 4'hF, completed);
+                end
+                begin
+                    if (offset > 0) begin
+                        wait_cycles(offset);
+                    end
+                    sink_hold_last = 1'b0;
+                end
+            join
+            wait_drained();
+            if (limit_beat_edge < 0 || write_accept_edge < 0) begin
+                fail("bench timing: the saturated beat or the W1C was not seen");
+                return;
+            end
+            read_register(ADDRESS_STATUS, data);
+            results[int'(limit_beat_edge + LIMIT_SET_LATENCY - write_accept_edge)] = data[2];
+        end
+
+        // The W1C acts at the first core edge after its accept edge and loses to
+        // a set at that edge
+        $display("saturation: COV_SAT set edge minus W1C accept edge, and COV_SAT after both:");
+        foreach (results[difference]) begin
+            bit expected = difference >= 1;
+            $display("  %0d: %0d", difference, results[difference]);
+            if (results[difference] != expected) begin
+                fail($sformatf("COV_SAT set %0d edges after the accept edge of a W1C: read %0d, expected %0d",
+                               difference, results[difference], expected));
+            end
+        end
+        if (!results.exists(0) || !results.exists(1) || !results.exists(2)) begin
+            fail("the W1C and COV_SAT sweep missed an offset around the edge where the W1C acts");
+        end
+
+        // Each kind of limit sets it alone. Entry (6, 7) is the slot's first at
+        // a limit, and while it waits the bit is set at every edge, so a W1C
+        // does not stay.
+        for (int number = 16; number <= 19; number++) begin
+            write_register(ADDRESS_STATUS, 32'h4);
+            expect_register(ADDRESS_STATUS, 32'h0);
+            play_to_second_last(number);
+            expect_register(ADDRESS_STATUS, 32'h4);
+            write_register(ADDRESS_STATUS, 32'h4);
+            expect_register(ADDRESS_STATUS, 32'h4);
+            sink_hold_last = 1'b0;
+            wait_drained();
+        end
     endtask
 
     // Samples of the next slot arrive in bursts while the covariance runs
@@ -1925,20 +2052,21 @@ module balkhash_ce_tb;
         logic [31:0] id;
         void'($value$plusargs("test=%s", test_name));
         void'($value$plusargs("seed=%d", seed));
+        void'($value$plusargs("cases=%s", cases_folder));
         source_random = seed * 2 + 1;
         master_random = seed * 4 + 3;
         for (int index = 0; index < MAX_VARIANTS; index++) begin
             variant_memory[index] = '1;
         end
-        $readmemh("tests/cases/samples.hex", sample_memory);
-        $readmemh("tests/cases/codes.hex", code_memory);
-        $readmemh("tests/cases/variants.hex", variant_memory);
-        $readmemh("tests/cases/expected.hex", expected_memory);
+        $readmemh({cases_folder, "/samples.hex"}, sample_memory);
+        $readmemh({cases_folder, "/codes.hex"}, code_memory);
+        $readmemh({cases_folder, "/variants.hex"}, variant_memory);
+        $readmemh({cases_folder, "/expected.hex"}, expected_memory);
         while (variant_total < MAX_VARIANTS && variant_memory[variant_total] !== '1) begin
             variant_total++;
         end
         if (variant_total == 0) begin
-            fail("no expected packets in tests/cases/variants.hex");
+            fail($sformatf("no expected packets in %s/variants.hex", cases_folder));
         end
         for (int word = 0; word < 8; word++) begin
             model_code[word] = 32'h0;
