diff --git a/design.json b/design.json
index 8b9dcae..512bde4 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=reset_offsets",
       "+test=registers",
       "+test=saturation",
-      "+test=framing"
+      "+test=framing",
+      "+test=floor"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/balkhash_ce_tb.sv b/tb/balkhash_ce_tb.sv
index 82a9e31..5df32aa 100644
--- a/tb/balkhash_ce_tb.sv
+++ b/tb/balkhash_ce_tb.sv
@@ -22,6 +22,7 @@ module balkhash_ce_tb;
     localparam logic [11:0] ADDRESS_SLOT_COUNT = 12'h010;
     localparam logic [11:0] ADDRESS_CODE = 12'h020;
 
+    localparam int CODE_ZERO = 0;
     localparam int CODE_A = 1;
     localparam int CODE_B = 2;
     localparam int CODE_MINUS = 3;
@@ -184,6 +185,7 @@ module balkhash_ce_tb;
         longint at;
         int ksel;
         int alpha;
+        int floor;
         int code;
     } setting_t;
 
@@ -216,6 +218,7 @@ module balkhash_ce_tb;
         entry.at = cycle;
         entry.ksel = int'(model_config[1:0]);
         entry.alpha = int'(model_config[15:8]);
+        entry.floor = int'(model_config[23:16]);
         entry.code = code_number();
         setting_history.push_back(entry);
     endfunction
@@ -258,7 +261,7 @@ module balkhash_ce_tb;
             end
             10'h002: begin
                 merged = merge_bytes(model_config, data, strobe);
-                model_config = {16'h0, merged[15:8], 6'h0, merged[1:0]};
+                model_config = {8'h0, merged[23:8], 6'h0, merged[1:0]};
                 record_setting();
             end
             10'h003: begin
@@ -472,10 +475,12 @@ module balkhash_ce_tb;
     longint last_result_edge = 0;
     logic [1:0] last_user = 2'd0;
 
-    function automatic int find_variant(input int case_number, input int code, input int ksel, input int alpha);
+    function automatic int find_variant(input int case_number, input int code, input int ksel, input int alpha,
+                                        input int floor);
         for (int variant = 0; variant < variant_total; variant++) begin
             if (int'(variant_memory[variant][31:24]) == case_number && int'(variant_memory[variant][23:16]) == code
-                    && int'(variant_memory[variant][15:8]) == ksel && int'(variant_memory[variant][7:0]) == alpha) begin
+                    && int'(variant_memory[variant][15:8]) == ksel && int'(variant_memory[variant][7:0]) == alpha
+                    && int'(variant_memory[variant][63:56]) == floor) begin
                 return variant;
             end
         end
@@ -562,10 +567,11 @@ module balkhash_ce_tb;
                 setting = setting_history[index];
                 if (setting.ksel == int'(header[17:16]) && setting.alpha == int'(header[31:24])
                         && candidate_count < 4) begin
-                    int variant = find_variant(slot.case_number, setting.code, setting.ksel, setting.alpha);
+                    int variant = find_variant(slot.case_number, setting.code, setting.ksel, setting.alpha,
+                                               setting.floor);
                     if (variant < 0) begin
-                        fail($sformatf("bench data: no expected packet for case %0d code %0d KSEL %0d ALPHA %h",
-                                       slot.case_number, setting.code, setting.ksel, setting.alpha));
+                        fail($sformatf("bench data: no expected packet for case %0d code %0d KSEL %0d ALPHA %h FLOOR %0d",
+                                       slot.case_number, setting.code, setting.ksel, setting.alpha, setting.floor));
                     end else begin
                         bit known = 1'b0;
                         for (int other = 0; other < candidate_count; other++) begin
@@ -601,7 +607,7 @@ module balkhash_ce_tb;
                 int windows = 2 << ksel;
                 int block = windows / 2 + 64;
                 int length = packet_payload(ksel);
-                int base = int'(variant_memory[candidate_variant[candidate]][63:32]);
+                int base = int'(variant_memory[candidate_variant[candidate]][55:32]);
                 logic [1:0] expected_user;
                 if (index >= 8 * block) begin
                     expected_user = 2'd3;
@@ -1169,11 +1175,11 @@ module balkhash_ce_tb;
         end
     endtask
 
-    task automatic apply_setting(input int code, input int ksel, input int alpha);
+    task automatic apply_setting(input int code, input int ksel, input int alpha, input int floor = 0);
         if (code_number() != code) begin
             load_code(code);
         end
-        write_register(ADDRESS_CONFIG, {16'h0, 8'(alpha), 6'h0, 2'(ksel)});
+        write_register(ADDRESS_CONFIG, {8'h0, 8'(floor), 8'(alpha), 6'h0, 2'(ksel)});
     endtask
 
     task automatic pulse_reset(input bit core, input bit axi, input int length = RESET_CYCLES);
@@ -1239,23 +1245,26 @@ module balkhash_ce_tb;
         int code;
         int ksel;
         int alpha;
+        int floor;
     } plan_t;
 
     plan_t plan[$];
 
-    function automatic void plan_slot(input int case_number, input int code, input int ksel, input int alpha);
+    function automatic void plan_slot(input int case_number, input int code, input int ksel, input int alpha,
+                                      input int floor = 0);
         plan_t entry;
         entry.case_number = case_number;
         entry.code = code;
         entry.ksel = ksel;
         entry.alpha = alpha;
+        entry.floor = floor;
         plan.push_back(entry);
     endfunction
 
     // Each slot's setting is written while the slot before it runs
     task automatic run_plan(input bit storm_before_last = 1'b0);
         int first = headers_seen;
-        apply_setting(plan[0].code, plan[0].ksel, plan[0].alpha);
+        apply_setting(plan[0].code, plan[0].ksel, plan[0].alpha, plan[0].floor);
         set_enable(1'b1);
         foreach (plan[index]) begin
             queue_packet(plan[index].case_number, PACKET_NORMAL);
@@ -1266,7 +1275,7 @@ module balkhash_ce_tb;
                 if (storm_before_last && slot + 2 == plan.size()) begin
                     config_storm(plan[slot + 1].code, plan[slot + 1].ksel, plan[slot + 1].alpha);
                 end else begin
-                    apply_setting(plan[slot + 1].code, plan[slot + 1].ksel, plan[slot + 1].alpha);
+                    apply_setting(plan[slot + 1].code, plan[slot + 1].ksel, plan[slot + 1].alpha, plan[slot + 1].floor);
                 end
             end
         end
@@ -1378,7 +1387,7 @@ module balkhash_ce_tb;
         run_plan();
         expect_register(ADDRESS_STATUS, 32'h0);
         plan.delete();
-        plan_slot(14, CODE_MINUS, 3, 8'h10);
+        plan_slot(14, CODE_MINUS, 3, 8'h00);
         plan_slot(14, CODE_MINUS, 1, 8'hFF);
         run_plan();
 
@@ -1400,7 +1409,7 @@ module balkhash_ce_tb;
         // W1C against the only saturated beat at every offset. The receiver
         // holds entry (6, 7), and entry (7, 7) is offered when it lets go.
         realign();
-        apply_setting(CODE_MINUS, 3, 8'h10);
+        apply_setting(CODE_MINUS, 3, 8'h00);
         set_enable(1'b1);
         for (offset = -5; offset <= 4; offset++) begin
             write_register(ADDRESS_STATUS, 32'h4);
@@ -1462,6 +1471,32 @@ module balkhash_ce_tb;
         end
     endtask
 
+    // Each slot's floor is written while the slot before it runs, and the
+    // bench expects the floor in effect at the slot's start. The floor-edge
+    // case gives another packet under the next slot's floor, and so does the
+    // last slot under a floor of 3.
+    task automatic run_floor();
+        // Taps at, just above and just below the floor, with a threshold of 0
+        plan_slot(20, CODE_ZERO, 3, 8'h00, 16);
+        plan_slot(20, CODE_ZERO, 3, 8'h00, 15);
+
+        // Taps at their threshold in both passes, above a floor of 16 and with
+        // no floor, are zeroed
+        plan_slot(21, CODE_ZERO, 0, 8'h10, 16);
+        plan_slot(21, CODE_ZERO, 0, 8'h10, 0);
+
+        // The floor against the scaled noise at K = 2, 4, 8 and 16
+        plan_slot(0, CODE_A, 0, 8'hFF, 6);
+        plan_slot(1, CODE_A, 1, 8'h20, 1);
+        plan_slot(4, CODE_A, 2, 8'h40, 1);
+        plan_slot(1, CODE_A, 3, 8'hFF, 3);
+
+        // A floor of 0 gives the base packet
+        plan_slot(0, CODE_A, 3, 8'h20, 0);
+        run_plan();
+        expect_register(ADDRESS_CONFIG, 32'h0000_2003);
+    endtask
+
     // Samples of the next slot arrive in bursts while the covariance runs
     task automatic run_stalls();
         int covariance_start = pass_cycles() + 900;
@@ -1872,8 +1907,10 @@ module balkhash_ce_tb;
         write_register(ADDRESS_CONFIG, 32'h0000_A700, 4'b0010);
         expect_register(ADDRESS_CONFIG, 32'h0000_A703);
         write_register(ADDRESS_CONFIG, 32'hFFFF_0000, 4'b1100);
-        expect_register(ADDRESS_CONFIG, 32'h0000_A703);
+        expect_register(ADDRESS_CONFIG, 32'h00FF_A703);
         write_register(ADDRESS_CONFIG, 32'hFFFF_FFFF, 4'b0000);
+        expect_register(ADDRESS_CONFIG, 32'h00FF_A703);
+        write_register(ADDRESS_CONFIG, 32'h0000_0000, 4'b0100);
         expect_register(ADDRESS_CONFIG, 32'h0000_A703);
         write_register(ADDRESS_CODE + 12'h0C, 32'h1122_3344);
         write_register(ADDRESS_CODE + 12'h0C, 32'hAABB_CCDD, 4'b0101);
@@ -2102,6 +2139,7 @@ module balkhash_ce_tb;
             "registers": run_registers();
             "saturation": run_saturation();
             "framing": run_framing();
+            "floor": run_floor();
             default: fail($sformatf("unknown run %s", test_name));
         endcase
         finish_run();
