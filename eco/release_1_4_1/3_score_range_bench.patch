diff -ruN a/tb/corner_tests_pkg.sv b/tb/corner_tests_pkg.sv
--- a/tb/corner_tests_pkg.sv
+++ b/tb/corner_tests_pkg.sv
@@ -1621,6 +1621,38 @@
       drain();
     endtask
 
+    // Offer stripes with some events left out, the centre kept and last
+    function void offer_thinned_stripes(int centre_x, int centre_y, bit vertical, int keep_percent);
+      int stripes[5] = '{-4, -3, 0, 1, 4};
+      foreach (stripes[s])
+        for (int along = -4; along <= 4; along++)
+          if ((stripes[s] != 0 || along != 0) && random_percent(keep_percent))
+            offer_at(vertical ? centre_x + stripes[s] : centre_x + along,
+                     vertical ? centre_y + along : centre_y + stripes[s]);
+      offer_at(centre_x, centre_y);
+    endfunction
+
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
+          offer_thinned_stripes(64 + 64 * (window % 9), 64 + 64 * (window / 9), 1'(window % 2), 95);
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
@@ -2280,7 +2312,10 @@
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
@@ -2305,6 +2340,7 @@
           scan_and_return(3);
           scan_and_return(1);
         end
+        "score_range":  score_range();
         "boundary_rate": begin
           outer_column_rate(1'b0);
           outer_column_rate(1'b1);
