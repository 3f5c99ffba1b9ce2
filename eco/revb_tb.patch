diff -ru a/tb/pecten_pfc_tb.sv b/tb/pecten_pfc_tb.sv
--- a/tb/pecten_pfc_tb.sv
+++ b/tb/pecten_pfc_tb.sv
@@ -161,7 +161,7 @@
       6: return 16'd32;
       7: return 16'd12;
       8: return 16'd16;
-      10: return 16'h000A;
+      10: return 16'h000B;
       default: return 16'h0000;
     endcase
   endfunction
@@ -188,6 +188,7 @@
       6: return data & 16'h03FF;
       7: return clamp_field(int'(data[4:0]), 0, 16);
       8: return data;
+      9: return data & 16'h000F;
       default: return previous;
     endcase
   endfunction
@@ -228,6 +229,7 @@
     settings.chroma_thr = shadow[6][9:0];
     settings.strength = shadow[7][4:0];
     settings.eps = shadow[8];
+    settings.lowlight_gain = shadow[9][3:0];
     return settings;
   endfunction
 
@@ -812,7 +814,7 @@
   function automatic logic [15:0] expected_read(logic [7:0] address, longint start_cycle, output logic [15:0] mask);
     int index = register_index(address);
     mask = 16'hFFFF;
-    if (index < 0 || index == 9) return 16'h0000;
+    if (index < 0) return 16'h0000;
     if (index != 1) return shadow[index];
     if (row_error_unknown || row_event_cycle >= start_cycle - STATUS_SETTLE_CYCLES) mask[0] = 1'b0;
     if (sof_error_unknown || sof_event_cycle >= start_cycle - STATUS_SETTLE_CYCLES) mask[1] = 1'b0;
@@ -943,7 +945,7 @@
   endtask
 
   task automatic configure(int width, int height, pfc_settings settings);
-    logic [15:0] values[9];
+    logic [15:0] values[10];
     values[0] = {14'b0, settings.bypass, 1'b1};
     values[2] = 16'(width);
     values[3] = 16'(height);
@@ -952,7 +954,8 @@
     values[6] = 16'(settings.chroma_thr);
     values[7] = 16'(settings.strength);
     values[8] = settings.eps;
-    for (int index = 0; index < 9; index++) begin
+    values[9] = 16'(settings.lowlight_gain);
+    for (int index = 0; index < 10; index++) begin
       if (index != 1 && shadow[index] != values[index]) write_register(8'(index * 4), values[index]);
     end
   endtask
@@ -1380,7 +1383,7 @@
     end else begin
       edges = int'($floor((master_ack_time - reg_phase) / (2.0 * REG_HALF_NS) + 0.5) -
                    $floor((release_time - reg_phase) / (2.0 * REG_HALF_NS)));
-      if (data != 16'h000A) bench_error($sformatf("REVISION read %h after the register reset", data));
+      if (data != 16'h000B) bench_error($sformatf("REVISION read %h after the register reset", data));
     end
   endtask
 
@@ -1769,6 +1772,29 @@
       if (model.qualified_count() == 0) bench_error("the flat green scene would not qualify even with VAR_THR 0");
     end
 
+    // LOWLIGHT_GAIN 0 and 15 on the same fringe, whose corrections the gain must change
+    scene = scene_fringe(width, height, 1'b0);
+    settings = base;
+    settings.bright_thr = 10'd200;
+    begin
+      pfc_beat_queue without_gain;
+      pfc_beat_queue with_gain;
+      int changed = 0;
+      without_gain = preview(width, height, scene, settings).expected_stream();
+      settings.lowlight_gain = 4'd15;
+      with_gain = preview(width, height, scene, settings).expected_stream();
+      foreach (with_gain[index]) if (with_gain[index] != without_gain[index]) changed++;
+      if (changed == 0) bench_error("LOWLIGHT_GAIN 15 would change no pixel of the fringe");
+    end
+    for (int trial = 0; trial < 2; trial++) begin
+      settings.lowlight_gain = (trial == 0) ? 4'd0 : 4'd15;
+      configure(width, height, settings);
+      stripe = records.size();
+      queue_stripe(width, height, scene, 1'b0);
+      wait_idle();
+      expect_qualified(stripe, 1'b1, $sformatf("fringe, LOWLIGHT_GAIN %0d", settings.lowlight_gain));
+    end
+
     // BRIGHT_THR, CHROMA_THR and VAR_THR at a qualifying pixel's own values, then one above
     scene = scene_fringe(width, height, 1'b0);
     settings = base;
diff -ru a/tb/pfc_model.sv b/tb/pfc_model.sv
--- a/tb/pfc_model.sv
+++ b/tb/pfc_model.sv
@@ -7,6 +7,7 @@
     logic [9:0]  chroma_thr;
     logic [4:0]  strength;
     logic [15:0] eps;
+    logic [3:0]  lowlight_gain;
   } pfc_settings;
 
   typedef struct packed {
@@ -55,6 +56,7 @@
     settings.chroma_thr = 10'd32;
     settings.strength = 5'd12;
     settings.eps = 16'd16;
+    settings.lowlight_gain = 4'd0;
     return settings;
   endfunction
 
@@ -153,6 +155,7 @@
       longint green_centre = pixels[index][19:10];
       longint blue_centre = pixels[index][9:0];
       longint difference;
+      longint regulariser;
 
       detail = '{default: 0};
       detail.red = red_centre;
@@ -187,7 +190,9 @@
 
       // fit
       detail.v0 = count * detail.sum_gg - detail.sum_g * detail.sum_g;
-      detail.v = detail.v0 + (longint'(settings.eps) <<< vshift);
+      regulariser = longint'(settings.eps) + longint'(settings.lowlight_gain) * (detail.sum_g >>> 7);
+      if (regulariser > 65535) regulariser = 65535;
+      detail.v = detail.v0 + (regulariser <<< vshift);
       detail.cr = count * detail.sum_rg - detail.sum_r * detail.sum_g;
       detail.cb = count * detail.sum_bg - detail.sum_b * detail.sum_g;
       detail.mean_r = detail.sum_r / count;
