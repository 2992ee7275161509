diff --git a/rtl/axi_registers.sv b/rtl/axi_registers.sv
index 5c8f4df..9f498a0 100644
--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -1,8 +1,8 @@
 // AXI4-Lite slave and register file on axi_clk.
 // We take one write and one read at a time. A write acts on the edge where the later of its address
 // and data is accepted, so a read accepted on that edge still returns the old value. STATUS and
-// SLOT_COUNT belong to the core and are only read here, and a FRAME_ERR clear leaves as a
-// one-cycle strobe that the core takes on its matching edge.
+// SLOT_COUNT belong to the core and are only read here, and a FRAME_ERR or COV_SAT clear leaves
+// as a one-cycle strobe that the core takes on its matching edge.
 module axi_registers #(
     parameter int LANES = 32
 ) (
@@ -30,6 +30,7 @@ module axi_registers #(
 
     input  logic status_busy,
     input  logic status_frame_err,
+    input  logic status_saturated,
     input  logic [15:0] slot_count,
 
     output logic enable,
@@ -37,6 +38,7 @@ module axi_registers #(
     output logic [7:0] alpha,
     output logic [255:0] code,
     output logic frame_err_clear,
+    output logic saturated_clear,
     output logic phase_toggle
 );
 
@@ -186,12 +188,14 @@ module axi_registers #(
         assign code[32 * word +: 32] = code_word[word];
     end
 
-    // FRAME_ERR clear strobe, one axi_clk cycle long
+    // FRAME_ERR and COV_SAT clear strobes, one axi_clk cycle long
     always_ff @(posedge clk) begin
         if (rst) begin
             frame_err_clear <= 1'b0;
+            saturated_clear <= 1'b0;
         end else begin
             frame_err_clear <= write_status & write_strobe[0] & write_data[1];
+            saturated_clear <= write_status & write_strobe[0] & write_data[2];
         end
     end
 
@@ -221,7 +225,7 @@ module axi_registers #(
             read_value = {16'h0, alpha, 6'h0, ksel};
         end
         if (read_word == WORD_STATUS) begin
-            read_value = {30'h0, status_frame_err, status_busy};
+            read_value = {29'h0, status_saturated, status_frame_err, status_busy};
         end
         if (read_word == WORD_SLOT_COUNT) begin
             read_value = {16'h0, slot_count};
diff --git a/rtl/balkhash_ce.sv b/rtl/balkhash_ce.sv
index d7182b6..9a18069 100644
--- a/rtl/balkhash_ce.sv
+++ b/rtl/balkhash_ce.sv
@@ -55,6 +55,7 @@ module balkhash_ce #(
     logic [7:0] alpha_config;
     logic [255:0] code;
     logic frame_err_clear;
+    logic saturated_clear;
     logic phase_toggle;
 
     // Sequencer
@@ -64,6 +65,7 @@ module balkhash_ce #(
     logic code_load;
     logic busy;
     logic frame_err;
+    logic saturated;
     logic [15:0] slot_count;
     logic frame_error;
     logic slot_ready;
@@ -148,6 +150,7 @@ module balkhash_ce #(
     // Egress producers
     logic result_credit;
     logic result_idle;
+    logic covariance_limit;
     logic threshold_issue;
     logic threshold_valid;
     logic [63:0] threshold_data;
@@ -203,12 +206,14 @@ module balkhash_ce #(
         .s_axi_rready(s_axi_rready),
         .status_busy(busy),
         .status_frame_err(frame_err),
+        .status_saturated(saturated),
         .slot_count(slot_count),
         .enable(enable_config),
         .ksel(ksel_config),
         .alpha(alpha_config),
         .code(code),
         .frame_err_clear(frame_err_clear),
+        .saturated_clear(saturated_clear),
         .phase_toggle(phase_toggle)
     );
 
@@ -223,14 +228,17 @@ module balkhash_ce #(
         .alpha_config(alpha_config),
         .phase_toggle(phase_toggle),
         .frame_err_clear(frame_err_clear),
+        .saturated_clear(saturated_clear),
         .enable(enable),
         .ksel(ksel),
         .alpha(alpha),
         .code_load(code_load),
         .busy(busy),
         .frame_err(frame_err),
+        .saturated(saturated),
         .slot_count(slot_count),
         .frame_error(frame_error),
+        .covariance_limit(covariance_limit),
         .slot_ready(slot_ready),
         .slot_ready_half(slot_ready_half),
         .slot_start(slot_start),
@@ -662,6 +670,7 @@ module balkhash_ce #(
         .covariance_last(covariance_last),
         .result_credit(result_credit),
         .result_idle(result_idle),
+        .covariance_limit(covariance_limit),
         .m_res_tdata(m_res_tdata),
         .m_res_tuser(m_res_tuser),
         .m_res_tvalid(m_res_tvalid),
diff --git a/rtl/covariance_unit.sv b/rtl/covariance_unit.sv
index e11d50c..83397c4 100644
--- a/rtl/covariance_unit.sv
+++ b/rtl/covariance_unit.sv
@@ -3,7 +3,8 @@
 // address registers load, and runs 8 - a multiply-accumulates, one a cycle, for columns a to 7. Commands of
 // row a are 8 - a cycles apart, so a single latch is reloaded exactly as the last select of the previous chip
 // takes it. The row sums circulate through a head register and a shift register, and at the end of the row
-// they are written to the covariance SRAM, from which the send pass reads the entries out.
+// they are written to the covariance SRAM, from which the send pass reads the entries out. The sums are
+// exact, and each part saturates to the 32-bit range as it is written.
 module covariance_unit (
     input  logic clk,
     input  logic rst,
@@ -262,23 +263,24 @@ module covariance_unit (
     // The adder writes a head register, and the head moves into a shift register of seven entries at
     // entry 6 - a. The head and entries 0 to 6 - a then hold row a's 8 - a sums in column order, with
     // the coming column at entry 0, and the writes take them in that order. Row 7 has one column, whose
-    // sum stays in the head. The writes and the clear put zeros in. A sum is {carry, high half, low
-    // half}, and the carry out of the low half (0 to 8) goes into the high half with the next
+    // sum stays in the head. The writes and the clear put zeros in. A sum is {carry, high part, low
+    // half}, and the carry out of the low half (0 to 8) goes into the high part with the next
     // accumulate of that sum, and with the write. The low half's upper bits are formed for both
-    // carries out of its lower nine.
+    // carries out of its lower nine. The high part takes a 17th bit at the top of the sum, which
+    // makes the sums exact over the range they can reach (see the write below).
     logic accumulator_clk;
-    logic [35:0] accumulator_head_re;
-    logic [35:0] accumulator_head_im;
-    logic [35:0] accumulator_re [0:6];
-    logic [35:0] accumulator_im [0:6];
+    logic [36:0] accumulator_head_re;
+    logic [36:0] accumulator_head_im;
+    logic [36:0] accumulator_re [0:6];
+    logic [36:0] accumulator_im [0:6];
     logic [6:0] insert_at;
     logic last_row;
-    logic [35:0] base_re;
-    logic [35:0] base_im;
+    logic [36:0] base_re;
+    logic [36:0] base_im;
     logic [19:0] low_re;
     logic [19:0] low_im;
-    logic [15:0] high_re;
-    logic [15:0] high_im;
+    logic [16:0] high_re;
+    logic [16:0] high_im;
     logic [31:0] entry_re;
     logic [31:0] entry_im;
 
@@ -312,16 +314,16 @@ module covariance_unit (
     assign base_im = last_row ? accumulator_head_im : accumulator_im[0];
     assign low_re = low_sum(base_re[15:0], product_re_low);
     assign low_im = low_sum(base_im[15:0], product_im_low);
-    assign high_re = base_re[31:16] + 16'(product_re_high) + {12'd0, base_re[35:32]};
-    assign high_im = base_im[31:16] + 16'(product_im_high) + {12'd0, base_im[35:32]};
+    assign high_re = {base_re[36], base_re[31:16]} + 17'(product_re_high) + {13'd0, base_re[35:32]};
+    assign high_im = {base_im[36], base_im[31:16]} + 17'(product_im_high) + {13'd0, base_im[35:32]};
 
     always_ff @(posedge accumulator_clk) begin
         if (write_go || clear_go) begin
-            accumulator_head_re <= 36'd0;
-            accumulator_head_im <= 36'd0;
+            accumulator_head_re <= 37'd0;
+            accumulator_head_im <= 37'd0;
         end else begin
-            accumulator_head_re <= {low_re[19:16], high_re, low_re[15:0]};
-            accumulator_head_im <= {low_im[19:16], high_im, low_im[15:0]};
+            accumulator_head_re <= {high_re[16], low_re[19:16], high_re[15:0], low_re[15:0]};
+            accumulator_head_im <= {high_im[16], low_im[19:16], high_im[15:0], low_im[15:0]};
         end
         for (int entry = 0; entry < 6; entry++) begin
             if (insert_at[entry]) begin
@@ -336,9 +338,43 @@ module covariance_unit (
         accumulator_im[6] <= accumulator_head_im;
     end
 
-    // The sum being written, with its last carry in
-    assign entry_re = {base_re[31:16] + {12'd0, base_re[35:32]}, base_re[15:0]};
-    assign entry_im = {base_im[31:16] + {12'd0, base_im[35:32]}, base_im[15:0]};
+    // The sum being written, with its last carry in, saturated to 32 bits
+    // A sum lies between -4,294,443,008 and 2^32 and has 33 bits, so only 2^32 itself wraps, when both
+    // antennas' residuals are -4,096 in every chip. It reads as -2^32, which no sum reaches, so a high part
+    // that low is taken as high. Values in range pass through an AND-OR, one gate a bit.
+    // The limit flags come from the sum bits, not from the top of the add. The carry field reaches bit 20
+    // only as the one carry out of bits 19:16, so we form the flags from that carry, the 4-bit add's
+    // bit 3 and wide ANDs of bits 30:20. Flags taken from the top of the add waited for its whole
+    // carry chain before fanning out to all 32 bits, which was the worst setup path of the routed ECO.
+    // Bit 31 of an entry in range is read from high[16], which equals high[15] there. That keeps the
+    // 17-bit add whole, and synthesis shares it with the accumulate. With high[15], synthesis built a
+    // second carry chain for bit 36 of the accumulate, some 70 cells a part.
+    function automatic logic [31:0] saturated_entry(input logic [36:0] sum);
+        logic [16:0] high;
+        logic [4:0] lower;
+        logic [1:0] top;
+        logic ones;
+        logic zeros;
+        logic through;
+        logic cleared;
+        logic positive;
+        logic negative;
+
+        high = {sum[36], sum[31:16]} + {13'd0, sum[35:32]};
+        lower = {1'b0, sum[19:16]} + {1'b0, sum[35:32]};
+
+        top = {sum[36], sum[31]};
+        ones = &sum[30:20];
+        zeros = ~|sum[30:20];
+        through = lower[4] && ones;
+        cleared = (lower[4] ? ones : zeros) && !lower[3];
+        positive = through ? top == 2'b00 || (top == 2'b01 && !lower[3]) : top == 2'b01 || (top == 2'b10 && cleared);
+        negative = through ? top == 2'b01 && lower[3] : top == 2'b10 && !cleared;
+        return ({32{!(positive || negative)}} & {high[16], high[14:0], sum[15:0]}) | {negative, {31{positive}}};
+    endfunction
+
+    assign entry_re = saturated_entry(base_re);
+    assign entry_im = saturated_entry(base_im);
 
     // Send sequence
     logic send_issuing;
diff --git a/rtl/egress.sv b/rtl/egress.sv
index 51b3f96..cc52c1c 100644
--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -30,6 +30,7 @@ module egress #(
 
     output logic result_credit,
     output logic result_idle,
+    output logic covariance_limit,
 
     output logic [63:0] m_res_tdata,
     output logic [1:0] m_res_tuser,
@@ -197,6 +198,14 @@ module egress #(
     // The valid is dropped from the first cycle of a core reset
     assign m_res_tvalid = tvalid_q & ~port_rst;
 
+    // Covariance beat on offer with a part at a 32-bit limit
+    function automatic logic at_limit(input logic [31:0] part);
+        return part == 32'h7FFF_FFFF || part == 32'h8000_0000;
+    endfunction
+
+    assign covariance_limit = m_res_tvalid && m_res_tuser == 2'd3
+                              && (at_limit(m_res_tdata[31:0]) || at_limit(m_res_tdata[63:32]));
+
     // Checks
     always_ff @(posedge clk) begin
         if (rst) begin
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index f903071..dfe036d 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -14,6 +14,7 @@ module sequencer #(
     input  logic [7:0] alpha_config,
     input  logic phase_toggle,
     input  logic frame_err_clear,
+    input  logic saturated_clear,
     output logic enable,
     output logic [1:0] ksel,
     output logic [7:0] alpha,
@@ -21,8 +22,10 @@ module sequencer #(
 
     output logic busy,
     output logic frame_err,
+    output logic saturated,
     output logic [15:0] slot_count,
     input  logic frame_error,
+    input  logic covariance_limit,
 
     input  logic slot_ready,
     input  logic slot_ready_half,
@@ -79,6 +82,7 @@ module sequencer #(
     logic header_sent;
     logic result_drained;
     logic end_seen;
+    logic limit_seen;
 
     logic [4:0] p_index;
     logic p_busy;
@@ -130,9 +134,11 @@ module sequencer #(
         if (rst) begin
             result_drained <= 1'b0;
             end_seen <= 1'b0;
+            limit_seen <= 1'b0;
         end else begin
             result_drained <= result_idle;
             end_seen <= last_pushed;
+            limit_seen <= covariance_limit;
         end
     end
 
@@ -141,15 +147,21 @@ module sequencer #(
         if (rst) begin
             enable <= 1'b0;
             frame_err <= 1'b0;
+            saturated <= 1'b0;
         end else begin
             enable <= enable_config;
-            // The clear strobe is high at two core edges; it acts at the first,
-            // so that an error at the second is kept
+            // The clear strobes are high at two core edges; they act at the first,
+            // so that an event at the second is kept
             if (frame_error) begin
                 frame_err <= 1'b1;
             end else if (frame_err_clear && !axi_edge) begin
                 frame_err <= 1'b0;
             end
+            if (limit_seen) begin
+                saturated <= 1'b1;
+            end else if (saturated_clear && !axi_edge) begin
+                saturated <= 1'b0;
+            end
         end
     end
 
