diff -ruN a/tb/corner_tests_pkg.sv b/tb/corner_tests_pkg.sv
--- a/tb/corner_tests_pkg.sv
+++ b/tb/corner_tests_pkg.sv
@@ -1621,6 +1621,40 @@
       drain();
     endtask
 
+    // Offer the stripes of offer_stripes with each event but the centre kept at the given percent, its centre last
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
+    // Score with K and the trace at the top of their ranges. Full stripes give a trace of 4096, whose square has
+    // one bit set, so the multiplier's partial products never share a column and its carry word stays 0; with
+    // one event in twenty left out the trace stays close to 4096 but is seldom a power of two. K from 0xC000 then
+    // takes K trace^2 past 2^39, into the top bits of the carry word. Each window is centred on a region corner
+    // of its own, 64 pixels from the next, so no region holds events of two windows.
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
@@ -2280,7 +2314,10 @@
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
@@ -2305,6 +2342,7 @@
           scan_and_return(3);
           scan_and_return(1);
         end
+        "score_range":  score_range();
         "boundary_rate": begin
           outer_column_rate(1'b0);
           outer_column_rate(1'b1);
