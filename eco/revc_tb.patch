diff -ruN a/tb/pecten_pfc_tb.sv b/tb/pecten_pfc_tb.sv
--- a/tb/pecten_pfc_tb.sv	2026-12-26 09:51:49.837804841 +0000
+++ b/tb/pecten_pfc_tb.sv	2026-12-26 09:57:14.165849891 +0000
@@ -161,7 +161,7 @@
       6: return 16'd32;
       7: return 16'd12;
       8: return 16'd16;
-      10: return 16'h000B;
+      10: return REVISION;
       default: return 16'h0000;
     endcase
   endfunction
@@ -239,6 +239,7 @@
   class stripe_record;
     pfc_stripe model;
     longint input_cycle[$];
+    logic [31:0] seen[int];
     int checked;
     bit truncated;
 
@@ -548,16 +549,17 @@
       expected = record.model.expected(slot.index);
     end
 
+    record.seen[slot.index] = m_axis_tdata;
     record.checked++;
     beats_checked++;
     x = slot.index % record.model.width;
     y = slot.index / record.model.width;
     if (m_axis_tdata !== expected.tdata || m_axis_tuser !== expected.tuser || m_axis_tlast !== expected.tlast) begin
       detail = record.model.evaluate(slot.index);
-      bench_error($sformatf("stripe %0d pixel (%0d, %0d): expected tdata %h tuser %b tlast %b, got %h %b %b (input %h, qualify %0d, prediction %0d %0d, means %0d %0d %0d, V0 %0d, slopes %0d %0d)",
+      bench_error($sformatf("stripe %0d pixel (%0d, %0d): expected tdata %h tuser %b tlast %b, got %h %b %b (input %h, qualify red %0d blue %0d, prediction %0d %0d, means %0d %0d %0d, V0 %0d, slopes %0d %0d)",
                             slot.stripe, x, y, expected.tdata, expected.tuser, expected.tlast,
                             m_axis_tdata, m_axis_tuser, m_axis_tlast, record.model.pixels[slot.index],
-                            detail.qualify, detail.predict_r, detail.predict_b,
+                            detail.qualify_red, detail.qualify_blue, detail.predict_r, detail.predict_b,
                             detail.mean_r, detail.mean_g, detail.mean_b, detail.v0,
                             detail.slope_r, detail.slope_b));
     end
@@ -1383,7 +1385,7 @@
     end else begin
       edges = int'($floor((master_ack_time - reg_phase) / (2.0 * REG_HALF_NS) + 0.5) -
                    $floor((release_time - reg_phase) / (2.0 * REG_HALF_NS)));
-      if (data != 16'h000B) bench_error($sformatf("REVISION read %h after the register reset", data));
+      if (data != REVISION) bench_error($sformatf("REVISION read %h after the register reset", data));
     end
   endtask
 
@@ -1716,6 +1718,67 @@
     wait_idle();
   endtask
 
+  typedef struct {
+    string       label;
+    logic [29:0] centre;
+    int          predict_red;
+    int          predict_blue;
+    logic [29:0] corrected;
+  } chroma_case;
+
+  // per-channel chroma cases, one odd pixel at (8, 8) of a flat 16x16 stripe each
+  task automatic check_chroma_cases();
+    int width = 16;
+    int height = 16;
+    int centre = 8 * width + 8;
+    pfc_settings settings = reset_settings();
+    logic [15:0] data;
+    chroma_case cases[4];
+    cases[0] = '{"red departs alone", colour(500, 600, 440), 400, 420, colour(425, 600, 440)};
+    cases[1] = '{"blue departs alone", colour(378, 600, 320), 399, 419, colour(378, 600, 394)};
+    cases[2] = '{"both depart", colour(432, 600, 300), 400, 419, colour(408, 600, 389)};
+    cases[3] = '{"neither departs", colour(431, 600, 388), 400, 419, colour(431, 600, 388)};
+    settings.var_thr = 16'd0;
+
+    read_unchecked(ADDR_REVISION, data);
+    if (data !== REVISION) bench_error($sformatf("REVISION reads %h, expected %h", data, REVISION));
+
+    foreach (cases[number]) begin
+      pixel_list scene = scene_flat(width, height, 400, 600, 420, 0);
+      int stripe = records.size();
+      pfc_detail detail;
+      logic [29:0] corrected;
+      scene[centre] = cases[number].centre;
+      configure(width, height, settings);
+      queue_stripe(width, height, scene, stripe == 0);
+      wait_idle();
+
+      // model and output against the expected values
+      detail = records[stripe].model.evaluate(centre);
+      corrected = {10'(detail.red), 10'(detail.green), 10'(detail.blue)};
+      if (detail.predict_r != cases[number].predict_red || detail.predict_b != cases[number].predict_blue ||
+          corrected != cases[number].corrected)
+        bench_error($sformatf("%s: model gives PR %0d PB %0d and R' G' B' %0d %0d %0d, expected PR %0d PB %0d and %0d %0d %0d",
+                              cases[number].label, detail.predict_r, detail.predict_b,
+                              corrected[29:20], corrected[19:10], corrected[9:0],
+                              cases[number].predict_red, cases[number].predict_blue, cases[number].corrected[29:20],
+                              cases[number].corrected[19:10], cases[number].corrected[9:0]));
+      if (!records[stripe].seen.exists(centre)) begin
+        bench_error($sformatf("%s: pixel (8, 8) did not leave", cases[number].label));
+      end else begin
+        logic [29:0] output_pixel = records[stripe].seen[centre][29:0];
+        $display("%s: Rc Gc Bc %0d %0d %0d, R' G' B' %0d %0d %0d", cases[number].label,
+                 cases[number].centre[29:20], cases[number].centre[19:10], cases[number].centre[9:0],
+                 output_pixel[29:20], output_pixel[19:10], output_pixel[9:0]);
+        if (output_pixel !== cases[number].corrected)
+          bench_error($sformatf("%s: pixel (8, 8) left as R' G' B' %0d %0d %0d, expected %0d %0d %0d",
+                                cases[number].label, output_pixel[29:20], output_pixel[19:10], output_pixel[9:0],
+                                cases[number].corrected[29:20], cases[number].corrected[19:10],
+                                cases[number].corrected[9:0]));
+      end
+    end
+  endtask
+
   // thresholds and their edges
   task automatic run_thresholds();
     int width = 32;
@@ -1725,6 +1788,9 @@
     pixel_list scene;
     int stripe;
 
+    // REVISION and the per-channel chroma test
+    check_chroma_cases();
+
     // flat noisy patch held off by VAR_THR, and the same patch with VAR_THR 0
     scene = scene_flat(width, height, 500, 700, 520, 3);
     foreach (scene[index]) scene[index][29:20] = 10'(random_range(300, 700));
diff -ruN a/tb/pfc_model.sv b/tb/pfc_model.sv
--- a/tb/pfc_model.sv	2026-12-26 09:51:49.838425503 +0000
+++ b/tb/pfc_model.sv	2026-12-26 09:51:49.847054114 +0000
@@ -1,5 +1,7 @@
 package pfc_model;
 
+  localparam logic [15:0] REVISION = 16'h000C;
+
   typedef struct packed {
     logic        bypass;
     logic [9:0]  bright_thr;
@@ -40,6 +42,8 @@
     longint predict_r;
     longint predict_b;
     bit     qualify;
+    bit     qualify_red;
+    bit     qualify_blue;
     longint red;
     longint green;
     longint blue;
@@ -156,6 +160,7 @@
       longint blue_centre = pixels[index][9:0];
       longint difference;
       longint regulariser;
+      bit common;
 
       detail = '{default: 0};
       detail.red = red_centre;
@@ -220,16 +225,17 @@
       detail.predict_r = clamp(detail.mean_r + ((detail.slope_r * difference + 512) >>> 10), 0, 1023);
       detail.predict_b = clamp(detail.mean_b + ((detail.slope_b * difference + 512) >>> 10), 0, 1023);
 
-      // qualify and blend
-      detail.qualify = !settings.bypass &&
-                       detail.mean_g >= longint'(settings.bright_thr) &&
-                       detail.v0 >= (longint'(settings.var_thr) <<< vshift) &&
-                       (magnitude(red_centre - detail.predict_r) >= longint'(settings.chroma_thr) ||
-                        magnitude(blue_centre - detail.predict_b) >= longint'(settings.chroma_thr));
-      if (detail.qualify) begin
+      // qualify each channel and blend
+      common = !settings.bypass &&
+               detail.mean_g >= longint'(settings.bright_thr) &&
+               detail.v0 >= (longint'(settings.var_thr) <<< vshift);
+      detail.qualify_red = common && magnitude(red_centre - detail.predict_r) >= longint'(settings.chroma_thr);
+      detail.qualify_blue = common && magnitude(blue_centre - detail.predict_b) >= longint'(settings.chroma_thr);
+      detail.qualify = detail.qualify_red || detail.qualify_blue;
+      if (detail.qualify_red)
         detail.red = red_centre + ((longint'(settings.strength) * (detail.predict_r - red_centre)) >>> 4);
+      if (detail.qualify_blue)
         detail.blue = blue_centre + ((longint'(settings.strength) * (detail.predict_b - blue_centre)) >>> 4);
-      end
       return detail;
     endfunction
 
