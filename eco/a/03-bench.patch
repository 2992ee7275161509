diff --git a/tb/balkhash_ce_tb.sv b/tb/balkhash_ce_tb.sv
index 9e6b17c..eeb1b5a 100644
--- a/tb/balkhash_ce_tb.sv
+++ b/tb/balkhash_ce_tb.sv
@@ -257,7 +257,7 @@ module balkhash_ce_tb;
             end
             10'h002: begin
                 merged = merge_bytes(model_config, data, strobe);
-                model_config = {16'h0, merged[15:8], 6'h0, merged[1:0]};
+                model_config = {8'h0, merged[23:8], 6'h0, merged[1:0]};
                 record_setting();
             end
             10'h003: begin
@@ -1745,8 +1745,10 @@ module balkhash_ce_tb;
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
