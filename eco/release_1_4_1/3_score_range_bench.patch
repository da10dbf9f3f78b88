diff -ruN a/tb/corner_tests_pkg.sv b/tb/corner_tests_pkg.sv
--- a/tb/corner_tests_pkg.sv
+++ b/tb/corner_tests_pkg.sv
@@ -1186,11 +1186,12 @@
     // Offer stripes two pixels wide and two apart over a 9 x 9 window, its centre last
     // Every Sobel position then sees a full step, so the window's Sxx, or Syy for horizontal stripes, is 4096,
     // the top of its range, and the trace has bit 12 set. No region takes more than 15 of the events.
-    function void offer_stripes(int centre_x, int centre_y, bit vertical);
+    // Below 100, keep_percent leaves some events out at random; the centre always stays
+    function void offer_stripes(int centre_x, int centre_y, bit vertical, int keep_percent = 100);
       int stripes[5] = '{-4, -3, 0, 1, 4};
       foreach (stripes[s])
         for (int along = -4; along <= 4; along++)
-          if (stripes[s] != 0 || along != 0)
+          if ((stripes[s] != 0 || along != 0) && (keep_percent >= 100 || random_percent(keep_percent)))
             offer_at(vertical ? centre_x + stripes[s] : centre_x + along,
                      vertical ? centre_y + along : centre_y + stripes[s]);
       offer_at(centre_x, centre_y);
@@ -1621,6 +1622,27 @@
       drain();
     endtask
 
+    // Score K from 0x8000 up on thinned stripes. A trace of exactly 4096 squares to one bit and leaves the
+    // multiplier's carry word at 0, so about one event in twenty is left out to keep the trace near 4096 but
+    // uneven. Windows stand 64 pixels apart on region corners, so no region holds events of two windows.
+    task automatic score_range();
+      logic [15:0] k_values[4] = '{16'hFFFF, 16'hF0F0, 16'hC000, 16'h8000};
+      int          window;
+
+      note("score_range: K at 0xFFFF, 0xF0F0, 0xC000 and 0x8000 on windows with a trace near 4096");
+      window = 0;
+      foreach (k_values[k]) begin
+        drain();
+        reg_write(ADDRESS_K, {16'h0000, k_values[k]});
+        for (int i = 0; i < 12; i++) begin
+          offer_stripes(64 + 64 * (window % 9), 64 + 64 * (window / 9), 1'(window % 2), 95);
+          window++;
+        end
+      end
+      drain();
+      reg_write(ADDRESS_K, 32'h0000_0A3D);
+    endtask
+
     // Replay the protocol models' counterexamples
     task automatic test_model_cases();
       int strips[4] = '{0, 160, 320, 480};
@@ -2280,7 +2302,10 @@
           scan_and_return(1);
         end
         "axi_phase":    test_axi_phase();
-        "boundaries":   test_boundaries();
+        "boundaries": begin
+          test_boundaries();
+          score_range();
+        end
         "backpressure": begin
           test_backpressure();
           restart();
@@ -2305,6 +2330,7 @@
           scan_and_return(3);
           scan_and_return(1);
         end
+        "score_range":  score_range();
         "boundary_rate": begin
           outer_column_rate(1'b0);
           outer_column_rate(1'b1);
