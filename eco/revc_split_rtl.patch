diff -ruN a/rtl/pfc_correct.sv b/rtl/pfc_correct.sv
--- a/rtl/pfc_correct.sv	2026-12-26 20:11:03.309183298 +0000
+++ b/rtl/pfc_correct.sv	2026-12-26 20:11:03.311327313 +0000
@@ -104,6 +104,8 @@
     logic signed [10:0] difference_r_s19;
     logic signed [10:0] difference_b_s19;
     logic        qualify_s19;
+    logic        red_departs_s19;
+    logic        blue_departs_s19;
 
     logic [9:0]  red_s20;
     logic [9:0]  green_s20;
@@ -210,6 +212,16 @@
             && (departs(difference_r, cfg_chroma_thr) || departs(difference_b, cfg_chroma_thr));
     end
 
+    // Each channel's own chroma test, held low where the channel departs, as the netlist of the
+    // 100 MHz grade has it. These two registers load on every pix_clk edge, without a clock gate:
+    // the stage 20 registers load only under valid[19], one edge after the valid[18] edge at which
+    // these and the stage 19 registers take the same pixel, so a value taken at a bubble is never
+    // used.
+    always_ff @(posedge clk) begin
+        red_departs_s19 <= !departs(difference_r, cfg_chroma_thr);
+        blue_departs_s19 <= !departs(difference_b, cfg_chroma_thr);
+    end
+
     // stage 19: blend and output register
     pfc_clock_gate u_gate_s20 (
         .clk         (clk),
@@ -220,11 +232,14 @@
 
     always_ff @(posedge clk_s20) begin
         green_s20 <= centre_s19[19:10];
-        if (qualify_s19) begin
+        if (qualify_s19 && !red_departs_s19) begin
             red_s20 <= blend(centre_s19[29:20], difference_r_s19, cfg_strength);
-            blue_s20 <= blend(centre_s19[9:0], difference_b_s19, cfg_strength);
         end else begin
             red_s20 <= centre_s19[29:20];
+        end
+        if (qualify_s19 && !blue_departs_s19) begin
+            blue_s20 <= blend(centre_s19[9:0], difference_b_s19, cfg_strength);
+        end else begin
             blue_s20 <= centre_s19[9:0];
         end
     end
diff -ruN a/rtl/pfc_regs.sv b/rtl/pfc_regs.sv
--- a/rtl/pfc_regs.sv	2026-12-26 20:11:03.309112964 +0000
+++ b/rtl/pfc_regs.sv	2026-12-26 20:11:03.311251340 +0000
@@ -37,7 +37,7 @@
     localparam logic [7:0] ADDR_LOWLIGHT_GAIN = 8'h24;
     localparam logic [7:0] ADDR_REVISION = 8'h28;
 
-    localparam logic [15:0] REVISION = 16'h000B;
+    localparam logic [15:0] REVISION = 16'h000C;
 
     logic        reg_up;
     logic        pix_up;
