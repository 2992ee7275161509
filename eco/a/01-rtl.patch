diff --git a/rtl/axi_registers.sv b/rtl/axi_registers.sv
index 9f498a0..9a1e38b 100644
--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -36,6 +36,7 @@ module axi_registers #(
     output logic enable,
     output logic [1:0] ksel,
     output logic [7:0] alpha,
+    output logic [7:0] floor,
     output logic [255:0] code,
     output logic frame_err_clear,
     output logic saturated_clear,
@@ -154,6 +155,7 @@ module axi_registers #(
             enable <= 1'b0;
             ksel <= 2'd3;
             alpha <= 8'h20;
+            floor <= 8'h00;
         end else begin
             if (write_ctrl && write_strobe[0]) begin
                 enable <= write_data[0];
@@ -164,6 +166,9 @@ module axi_registers #(
             if (write_config && write_strobe[1]) begin
                 alpha <= write_data[15:8];
             end
+            if (write_config && write_strobe[2]) begin
+                floor <= write_data[23:16];
+            end
         end
     end
 
@@ -222,7 +227,7 @@ module axi_registers #(
             read_value = {31'h0, enable};
         end
         if (read_word == WORD_CONFIG) begin
-            read_value = {16'h0, alpha, 6'h0, ksel};
+            read_value = {8'h0, floor, alpha, 6'h0, ksel};
         end
         if (read_word == WORD_STATUS) begin
             read_value = {29'h0, status_saturated, status_frame_err, status_busy};
diff --git a/rtl/balkhash_ce.sv b/rtl/balkhash_ce.sv
index 9a18069..8c8dc1b 100644
--- a/rtl/balkhash_ce.sv
+++ b/rtl/balkhash_ce.sv
@@ -53,6 +53,7 @@ module balkhash_ce #(
     logic enable_config;
     logic [1:0] ksel_config;
     logic [7:0] alpha_config;
+    logic [7:0] floor_config;
     logic [255:0] code;
     logic frame_err_clear;
     logic saturated_clear;
@@ -62,6 +63,7 @@ module balkhash_ce #(
     logic enable;
     logic [1:0] ksel;
     logic [7:0] alpha;
+    logic [7:0] floor;
     logic code_load;
     logic busy;
     logic frame_err;
@@ -211,6 +213,7 @@ module balkhash_ce #(
         .enable(enable_config),
         .ksel(ksel_config),
         .alpha(alpha_config),
+        .floor(floor_config),
         .code(code),
         .frame_err_clear(frame_err_clear),
         .saturated_clear(saturated_clear),
@@ -226,12 +229,14 @@ module balkhash_ce #(
         .enable_config(enable_config),
         .ksel_config(ksel_config),
         .alpha_config(alpha_config),
+        .floor_config(floor_config),
         .phase_toggle(phase_toggle),
         .frame_err_clear(frame_err_clear),
         .saturated_clear(saturated_clear),
         .enable(enable),
         .ksel(ksel),
         .alpha(alpha),
+        .floor(floor),
         .code_load(code_load),
         .busy(busy),
         .frame_err(frame_err),
@@ -573,6 +578,7 @@ module balkhash_ce #(
         .scan_en(scan_en),
         .ksel(ksel),
         .alpha(alpha),
+        .floor(floor),
         .tap_valid(tap_valid),
         .tap_antenna(tap_antenna),
         .tap_pass(tap_pass),
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index dfe036d..237f7d0 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -12,12 +12,14 @@ module sequencer #(
     input  logic enable_config,
     input  logic [1:0] ksel_config,
     input  logic [7:0] alpha_config,
+    input  logic [7:0] floor_config,
     input  logic phase_toggle,
     input  logic frame_err_clear,
     input  logic saturated_clear,
     output logic enable,
     output logic [1:0] ksel,
     output logic [7:0] alpha,
+    output logic [7:0] floor,
     output logic code_load,
 
     output logic busy,
@@ -166,7 +168,7 @@ module sequencer #(
     end
 
     // Slot start
-    // The shadow copy of KSEL and ALPHA and the rings' load of the code registers happen at the same
+    // The shadow copy of KSEL, ALPHA and FLOOR and the rings' load of the code registers happen at the same
     // edge, one after the start, so a register write or reset is wholly before or wholly after all of
     // them. Only busy, the ring load and start_q take the start itself. The pass state, the ingress
     // and the header follow start_q, which is safe because every pass and the header wait on state
@@ -197,11 +199,13 @@ module sequencer #(
             slot_half <= 1'b0;
             ksel <= 2'd3;
             alpha <= 8'h20;
+            floor <= 8'h00;
             header_frame_err <= 1'b0;
         end else if (start_q) begin
             slot_half <= slot_ready_half;
             ksel <= ksel_config;
             alpha <= alpha_config;
+            floor <= floor_config;
             header_frame_err <= frame_err;
         end
     end
diff --git a/rtl/threshold_unit.sv b/rtl/threshold_unit.sv
index 0b3de40..bb09f4a 100644
--- a/rtl/threshold_unit.sv
+++ b/rtl/threshold_unit.sv
@@ -11,6 +11,7 @@ module threshold_unit #(
     input  logic scan_en,
     input  logic [1:0] ksel,
     input  logic [7:0] alpha,
+    input  logic [7:0] floor,
     input  logic tap_valid,
     input  logic [2:0] tap_antenna,
     input  logic tap_pass,
@@ -76,9 +77,10 @@ module threshold_unit #(
     endfunction
 
     // Slot configuration
-    // KSEL changes only at a slot start, while the unit is idle, so we work from a copy one cycle late
-    // and from its decodes. No path then starts at the sequencer's shadow register.
+    // KSEL and FLOOR change only at a slot start, while the unit is idle, so we work from copies one
+    // cycle late and from their decodes. No path then starts at the sequencer's shadow registers.
     logic [1:0] window_select;
+    logic [7:0] power_floor;
     logic [3:0] mean_shift;
     logic [3:0] reference_shift;
     logic [5:0] last_offset;
@@ -87,6 +89,7 @@ module threshold_unit #(
 
     always_ff @(posedge clk) begin
         window_select <= ksel;
+        power_floor <= floor;
         mean_shift <= 4'd1 << ksel;
         reference_shift <= 4'd1 << ksel;
         last_offset <= 6'd63 >> ksel;
@@ -649,7 +652,8 @@ module threshold_unit #(
 
     // Compare
     // The powers and the reference come straight from registers, and the result is registered before it
-    // selects the taps, so that this stage keeps its slack for a second compare.
+    // selects the taps. R and F keep a tap only if its power exceeds both the threshold and the floor,
+    // FLOOR x 2^16. Both compares are strict, where the base kept a tap equal to its threshold.
     logic compare_valid;
     logic [1:0] compare_kind;
     logic [5:0] compare_word;
@@ -675,8 +679,8 @@ module threshold_unit #(
             compare_keep1 <= (read_power1 <= reference);
             compare_data <= {read_power1, read_power0};
         end else begin
-            compare_keep0 <= (read_power0 >= reference);
-            compare_keep1 <= (read_power1 >= reference);
+            compare_keep0 <= read_power0 > reference && read_power0 > {8'd0, power_floor, 16'd0};
+            compare_keep1 <= read_power1 > reference && read_power1 > {8'd0, power_floor, 16'd0};
             compare_data <= powered_taps;
         end
     end
