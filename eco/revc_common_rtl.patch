diff -ruN a/rtl/pfc_correct.sv b/rtl/pfc_correct.sv
--- a/rtl/pfc_correct.sv	2026-12-26 20:11:03.323242677 +0000
+++ b/rtl/pfc_correct.sv	2026-12-26 20:11:03.325299463 +0000
@@ -103,7 +103,9 @@
     logic [32:0] centre_s19;
     logic signed [10:0] difference_r_s19;
     logic signed [10:0] difference_b_s19;
-    logic        qualify_s19;
+    logic        common_s19;
+    logic        red_departs_s19;
+    logic        blue_departs_s19;
 
     logic [9:0]  red_s20;
     logic [9:0]  green_s20;
@@ -191,7 +193,7 @@
         var_ok_s18 <= var_ok_s17;
     end
 
-    // stage 18: chroma tests and qualify
+    // stage 18: chroma tests and the common tests
     assign difference_r = $signed({1'b0, predict_r_s18}) - $signed({1'b0, centre_s18[29:20]});
     assign difference_b = $signed({1'b0, predict_b_s18}) - $signed({1'b0, centre_s18[9:0]});
 
@@ -206,8 +208,17 @@
         centre_s19 <= centre_s18;
         difference_r_s19 <= difference_r;
         difference_b_s19 <= difference_b;
-        qualify_s19 <= centre_s18[31] && !cfg_bypass && bright_s18 && var_ok_s18
-            && (departs(difference_r, cfg_chroma_thr) || departs(difference_b, cfg_chroma_thr));
+        common_s19 <= centre_s18[31] && !cfg_bypass && bright_s18 && var_ok_s18;
+    end
+
+    // Each channel's own chroma test, held low where the channel departs, as the netlist of the
+    // 100 MHz grade has it. These two registers load on every pix_clk edge, without a clock gate:
+    // the stage 20 registers load only under valid[19], one edge after the valid[18] edge at which
+    // these and the stage 19 registers take the same pixel, so a value taken at a bubble is never
+    // used.
+    always_ff @(posedge clk) begin
+        red_departs_s19 <= !departs(difference_r, cfg_chroma_thr);
+        blue_departs_s19 <= !departs(difference_b, cfg_chroma_thr);
     end
 
     // stage 19: blend and output register
@@ -220,11 +231,14 @@
 
     always_ff @(posedge clk_s20) begin
         green_s20 <= centre_s19[19:10];
-        if (qualify_s19) begin
+        if (common_s19 && !red_departs_s19) begin
             red_s20 <= blend(centre_s19[29:20], difference_r_s19, cfg_strength);
-            blue_s20 <= blend(centre_s19[9:0], difference_b_s19, cfg_strength);
         end else begin
             red_s20 <= centre_s19[29:20];
+        end
+        if (common_s19 && !blue_departs_s19) begin
+            blue_s20 <= blend(centre_s19[9:0], difference_b_s19, cfg_strength);
+        end else begin
             blue_s20 <= centre_s19[9:0];
         end
     end
diff -ruN a/rtl/pfc_regs.sv b/rtl/pfc_regs.sv
--- a/rtl/pfc_regs.sv	2026-12-26 20:11:03.323186844 +0000
+++ b/rtl/pfc_regs.sv	2026-12-26 20:11:03.325245693 +0000
@@ -37,7 +37,7 @@
     localparam logic [7:0] ADDR_LOWLIGHT_GAIN = 8'h24;
     localparam logic [7:0] ADDR_REVISION = 8'h28;
 
-    localparam logic [15:0] REVISION = 16'h000B;
+    localparam logic [15:0] REVISION = 16'h000C;
 
     logic        reg_up;
     logic        pix_up;
