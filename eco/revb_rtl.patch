diff -ru a/rtl/pecten_pfc.sv b/rtl/pecten_pfc.sv
--- a/rtl/pecten_pfc.sv
+++ b/rtl/pecten_pfc.sv
@@ -39,6 +39,7 @@
     logic [9:0]   cfg_chroma_thr;
     logic [4:0]   cfg_strength;
     logic [15:0]  cfg_eps;
+    logic [3:0]   cfg_lowlight_gain;
 
     logic         err_row;
     logic         err_sof;
@@ -121,7 +122,8 @@
         .cfg_var_thr    (cfg_var_thr),
         .cfg_chroma_thr (cfg_chroma_thr),
         .cfg_strength   (cfg_strength),
-        .cfg_eps        (cfg_eps)
+        .cfg_eps        (cfg_eps),
+        .cfg_lowlight_gain (cfg_lowlight_gain)
     );
 
     // statistics front end
@@ -211,6 +213,7 @@
         .slot_s7     (slot_s7),
         .box_s7      (box_s7),
         .cfg_eps     (cfg_eps),
+        .cfg_lowlight_gain (cfg_lowlight_gain),
         .cfg_var_thr (cfg_var_thr),
         .slot_s16    (slot_s16),
         .slope_r_s16 (slope_r_s16),
diff -ru a/rtl/pfc_coef.sv b/rtl/pfc_coef.sv
--- a/rtl/pfc_coef.sv
+++ b/rtl/pfc_coef.sv
@@ -7,6 +7,7 @@
     input  logic         slot_s7,
     input  logic [131:0] box_s7,
     input  logic [15:0]  cfg_eps,
+    input  logic [3:0]   cfg_lowlight_gain,
     input  logic [15:0]  cfg_var_thr,
     output logic         slot_s16,
     output logic [15:0]  slope_r_s16,
@@ -98,6 +99,7 @@
     logic [32:0] nsrg_s9;
     logic [32:0] nsbg_s9;
     logic [15:0] regulariser_s9;
+    logic [16:0] regulariser_sum;
     logic [9:0]  mean_r_s9;
     logic [9:0]  mean_g_s9;
     logic [9:0]  mean_b_s9;
@@ -209,6 +211,9 @@
         mean_b_s8 <= scaled_b[MEAN_SHIFT +: 10];
     end
 
+    // low-light term
+    assign regulariser_sum = 17'(cfg_eps) + 17'(cfg_lowlight_gain * sg_s8[16:7]);
+
     // stage 8: high half of the products, regulariser
     pfc_clock_gate u_gate_s9 (
         .clk         (clk),
@@ -224,7 +229,7 @@
         nsgg_s9 <= nsgg_s8;
         nsrg_s9 <= nsrg_s8;
         nsbg_s9 <= nsbg_s8;
-        regulariser_s9 <= cfg_eps;
+        regulariser_s9 <= regulariser_sum[16] ? 16'hFFFF : regulariser_sum[15:0];
         mean_r_s9 <= mean_r_s8;
         mean_g_s9 <= mean_g_s8;
         mean_b_s9 <= mean_b_s8;
diff -ru a/rtl/pfc_regs.sv b/rtl/pfc_regs.sv
--- a/rtl/pfc_regs.sv
+++ b/rtl/pfc_regs.sv
@@ -21,7 +21,8 @@
     output logic [15:0] cfg_var_thr,
     output logic [9:0]  cfg_chroma_thr,
     output logic [4:0]  cfg_strength,
-    output logic [15:0] cfg_eps
+    output logic [15:0] cfg_eps,
+    output logic [3:0]  cfg_lowlight_gain
 );
 
     localparam logic [7:0] ADDR_CTRL = 8'h00;
@@ -36,7 +37,7 @@
     localparam logic [7:0] ADDR_LOWLIGHT_GAIN = 8'h24;
     localparam logic [7:0] ADDR_REVISION = 8'h28;
 
-    localparam logic [15:0] REVISION = 16'h000A;
+    localparam logic [15:0] REVISION = 16'h000B;
 
     logic        reg_up;
     logic        pix_up;
@@ -199,7 +200,7 @@
             ADDR_CHROMA_THR: read_value[9:0] = cfg_chroma_thr;
             ADDR_STRENGTH: read_value[4:0] = cfg_strength;
             ADDR_EPS: read_value = cfg_eps;
-            ADDR_LOWLIGHT_GAIN: read_value = 16'h0000;
+            ADDR_LOWLIGHT_GAIN: read_value[3:0] = cfg_lowlight_gain;
             ADDR_REVISION: read_value = REVISION;
             default: read_value = 16'h0000;
         endcase
@@ -263,6 +264,7 @@
             cfg_chroma_thr <= 10'd32;
             cfg_strength <= 5'd12;
             cfg_eps <= 16'd16;
+            cfg_lowlight_gain <= 4'd0;
         end else if (write_take) begin
             case (transfer_addr)
                 ADDR_CTRL: begin
@@ -276,6 +278,7 @@
                 ADDR_CHROMA_THR: cfg_chroma_thr <= transfer_wdata[9:0];
                 ADDR_STRENGTH: cfg_strength <= strength_clamped;
                 ADDR_EPS: cfg_eps <= transfer_wdata;
+                ADDR_LOWLIGHT_GAIN: cfg_lowlight_gain <= transfer_wdata[3:0];
                 default: ;
             endcase
         end
