diff -ruN a/tb/axi_lite_master.sv b/tb/axi_lite_master.sv
--- a/tb/axi_lite_master.sv	2026-12-23 21:47:12.727789034 +0000
+++ b/tb/axi_lite_master.sv	2026-12-23 22:00:11.095826643 +0000
@@ -34,7 +34,7 @@
 
   localparam int TIMEOUT_EDGES = 2000;
 
-  typedef enum int {TARGET_K, TARGET_THRESHOLD, TARGET_STATUS, TARGET_NONE} target_t;
+  typedef enum int {TARGET_K, TARGET_THRESHOLD, TARGET_STATUS, TARGET_EVENTS, TARGET_CORNERS, TARGET_NONE} target_t;
 
   // Register contents as the slave must hold them
   logic [15:0] k_value         = K_RESET;
@@ -84,6 +84,8 @@
       6'd0:    return TARGET_K;
       6'd1:    return TARGET_THRESHOLD;
       6'd2:    return TARGET_STATUS;
+      6'd3:    return TARGET_EVENTS;
+      6'd4:    return TARGET_CORNERS;
       default: return TARGET_NONE;
     endcase
   endfunction
@@ -173,6 +175,8 @@
       if (!held_last) begin
         k_value         = K_RESET;
         threshold_value = THRESHOLD_RESET;
+        counts.register_reset();
+        register_reset_edge = cycle;
         record_change(REG_K, K_RESET, 1'b0);
         record_change(REG_THRESHOLD, THRESHOLD_RESET, 1'b0);
         record_change(REG_K, K_RESET, 1'b1);
@@ -205,6 +209,8 @@
           TARGET_K:         expect_rdata = {16'd0, k_value};
           TARGET_THRESHOLD: expect_rdata = {16'd0, threshold_value};
           TARGET_STATUS:    status_read  = 1'b1;
+          TARGET_EVENTS:    expect_rdata = counts.read_events(cycle);
+          TARGET_CORNERS:   expect_rdata = counts.read_corners();
           default: begin
             expect_rdata = '0;
             expect_rresp = SLVERR;
@@ -225,6 +231,8 @@
         end else if (write_target == TARGET_THRESHOLD) begin
           threshold_value = merge_bytes(threshold_value, wdata, wstrb);
           record_change(REG_THRESHOLD, threshold_value, 1'b0);
+        end else if (write_target == TARGET_EVENTS) begin
+          count_clear(cycle);
         end
       end else if (response_handshake) begin
         expect_bvalid = 1'b0;
diff -ruN a/tb/bench.f b/tb/bench.f
--- a/tb/bench.f	2026-12-23 21:47:12.727897627 +0000
+++ b/tb/bench.f	2026-12-23 21:48:46.326179378 +0000
@@ -22,6 +22,7 @@
 rtl/top/event_dispatch.sv
 rtl/top/result_merge.sv
 rtl/top/event_egress.sv
+rtl/top/event_counter.sv
 rtl/top/control_regs.sv
 rtl/top/corner_detector.sv
 model/corner_model_pkg.sv
diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv	2026-12-23 21:47:12.727959333 +0000
+++ b/tb/bench_pkg.sv	2026-12-23 22:26:11.808216452 +0000
@@ -19,11 +19,19 @@
   logic core_reset_pin = 1'b0;
   logic axi_reset_pin  = 1'b0;
 
-  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
+  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_PLANNED} ready_mode_t;
 
   ready_mode_t ready_mode    = READY_HIGH;
   int          ready_percent = 50;
 
+  // Core edges at which score_ready is high in READY_PLANNED
+  bit ready_plan[longint];
+
+  // Port states after the last edge, for the tests that aim at one edge
+  bit offer_seen       = 1'b0;
+  bit write_ready_seen = 1'b0;
+  bit read_ready_seen  = 1'b0;
+
   // Report progress and failures
   int unsigned error_count = 0;
   int unsigned error_limit = 4;
@@ -119,8 +127,44 @@
   endclass
 
   corner_model model;
+  count_model  counts;
   expectation  pending[$];
 
+  // First master edge of the latest register reset, at which the registers take their reset values
+  longint register_reset_edge = -1;
+
+  // Tally the deliveries that EVENTS and CORNERS hold, for the check at the end of a run
+  longint      counted_zero_edge = -1;
+  logic [31:0] counted_events    = '0;
+  logic [31:0] counted_corners   = '0;
+
+  function automatic void zero_tally(longint zero_edge);
+    counted_events  = '0;
+    counted_corners = '0;
+    if (zero_edge > counted_zero_edge)
+      counted_zero_edge = zero_edge;
+  endfunction
+
+  // A clear acts on the deliveries up to its handshake edge, a core reset on those up to A + 2
+  function automatic void count_clear(longint handshake_edge);
+    counts.clear(handshake_edge);
+    zero_tally(handshake_edge);
+  endfunction
+
+  function automatic void count_core_reset(longint first_low_edge);
+    counts.core_reset(first_low_edge);
+    zero_tally(first_low_edge + 2);
+  endfunction
+
+  function automatic void count_delivery(logic [63:0] word, longint edge_number);
+    counts.deliver(edge_number, word[40]);
+    if (edge_number > counted_zero_edge) begin
+      counted_events++;
+      if (word[40] === 1'b1)
+        counted_corners++;
+    end
+  endfunction
+
   // Measure the last event's latency and one strip's deliveries
   longint      last_accept_edge = -1;
   longint      latency_last = 0;
@@ -246,6 +290,7 @@
                      item.k_options.size(), item.threshold_options.size()));
     delivered_count++;
     last_delivery_edge = edge_number;
+    count_delivery(word, edge_number);
   endfunction
 
   // Drop everything after a core reset
diff -ruN a/tb/corner_detector_tb.sv b/tb/corner_detector_tb.sv
--- a/tb/corner_detector_tb.sv	2026-12-23 21:47:12.728034313 +0000
+++ b/tb/corner_detector_tb.sv	2026-12-23 21:53:14.364709398 +0000
@@ -169,6 +169,7 @@
       core_reset_edge = edge_now;
       clear_done_edge = -1;
       clear_running   = 1'b0;
+      count_core_reset(edge_now);
     end
     if (reset_pins[0] === 1'b1 && reset_pins[1] === 1'b0) begin
       release_edge  = edge_now;
@@ -287,10 +288,17 @@
 
     // Drive score_ready for the next edge
     case (ready_mode)
-      READY_HIGH: score_ready <= 1'b1;
-      READY_LOW:  score_ready <= 1'b0;
-      default:    score_ready <= random_percent(ready_percent);
+      READY_HIGH:    score_ready <= 1'b1;
+      READY_LOW:     score_ready <= 1'b0;
+      READY_PLANNED: score_ready <= ready_plan.exists(cycle + 1);
+      default:       score_ready <= random_percent(ready_percent);
     endcase
+
+    // Show the tests what the next edges will take
+    offer_seen       = score_valid === 1'b1;
+    write_ready_seen = s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_awvalid === 1'b1
+                       && s_axi_wvalid === 1'b1;
+    read_ready_seen  = s_axi_arready === 1'b1 && s_axi_arvalid === 1'b1;
     checked = 1'b1;
   end
 
@@ -306,7 +314,8 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     seed_random(seed);
-    model = new();
+    model  = new();
+    counts = new();
     reset_options();
     clear_counters();
 
@@ -318,6 +327,7 @@
     case (test_name)
       "resets":   watchdog_limit = 60000;
       "workload": watchdog_limit = 40000;
+      "stress":   watchdog_limit = 200000;
       default:    watchdog_limit = 30000;
     endcase
     note($sformatf("test %s, seed %0d, period %.3f ns, watchdog at %0d edges", test_name, seed, period_ns,
diff -ruN a/tb/corner_tests_pkg.sv b/tb/corner_tests_pkg.sv
--- a/tb/corner_tests_pkg.sv	2026-12-23 21:47:12.728143518 +0000
+++ b/tb/corner_tests_pkg.sv	2026-12-23 22:26:23.016219917 +0000
@@ -10,6 +10,8 @@
   localparam logic [7:0] ADDRESS_K         = 8'h00;
   localparam logic [7:0] ADDRESS_THRESHOLD = 8'h04;
   localparam logic [7:0] ADDRESS_STATUS    = 8'h08;
+  localparam logic [7:0] ADDRESS_EVENTS    = 8'h0C;
+  localparam logic [7:0] ADDRESS_CORNERS   = 8'h10;
 
   localparam int  LATENCY_LIMIT       = 30;
   localparam int  PIPELINE_LATENCY    = 27;
@@ -27,6 +29,13 @@
     int          full_capacity = 0;
     longint      probe_start   = 0;
     bit          polling       = 1'b0;
+    longint      seen_edge       = 0;
+    longint      case_write_edge = 0;
+    longint      case_read_edge  = 0;
+    logic [31:0] case_value      = '0;
+    logic [31:0] count_events    = '0;
+    logic [31:0] count_corners   = '0;
+    int          late_clears     = 0;
 
     // Change bench state only through these methods: Verilator can drop a store that a later store in the same
     // method overwrites, even when the method waits in between
@@ -217,6 +226,322 @@
       reg_check(ADDRESS_STATUS);
       reg_check(ADDRESS_K);
       reg_check(ADDRESS_THRESHOLD);
+      reg_check(ADDRESS_CORNERS);
+      reg_check(ADDRESS_EVENTS);
+    endtask
+
+    // Plan score_ready edge by edge, so that waiting words leave at chosen core edges
+    function void start_plan();
+      ready_plan.delete();
+      set_score_ready(READY_PLANNED);
+    endfunction
+
+    function void plan_ready(longint edge_number);
+      ready_plan[edge_number] = 1'b1;
+    endfunction
+
+    function int delivered_at(longint edge_number);
+      return counts.deliveries_through(edge_number) - counts.deliveries_through(edge_number - 1);
+    endfunction
+
+    function int corners_at(longint edge_number);
+      return counts.corners_in(counts.deliveries_through(edge_number - 1), counts.deliveries_through(edge_number));
+    endfunction
+
+    // Wait until the ports show a handshake at the next master edge, and keep that edge
+    task automatic await_handshake_seen(bit is_read);
+      while (!(is_read ? read_ready_seen : write_ready_seen))
+        step();
+      seen_edge = cycle + (master_edge ? 2 : 1);
+    endtask
+
+    // Hold score_ready low until words from every strip wait behind the pins
+    task automatic hold_backlog(int words);
+      start_plan();
+      for (int i = 0; i < words; i++)
+        offer_at(STRIP_WIDTH * (i % 4) + random_range(20, 140), random_range(20, 460));
+      step(90);
+      if (!offer_seen || pending.size() < words)
+        fail($sformatf("backlog of %0d words not built: %0d in flight, score_valid %0b", words, pending.size(),
+                       offer_seen));
+    endtask
+
+    task automatic release_backlog();
+      set_score_ready(READY_HIGH);
+      drain();
+    endtask
+
+    task automatic offer_words(int words);
+      for (int i = 0; i < words; i++)
+        offer_at(random_range(10, SENSOR_WIDTH - 11), random_range(10, SENSOR_HEIGHT - 11));
+      drain();
+    endtask
+
+    // Read EVENTS and then CORNERS, back to back
+    task automatic read_counts(output logic [31:0] events, output logic [31:0] corners);
+      int first;
+      first = read_tickets;
+      post_read(ADDRESS_EVENTS);
+      post_read(ADDRESS_CORNERS);
+      while (reads_done < first + 2)
+        step();
+      events  = read_results[first].data;
+      corners = read_results[first + 1].data;
+      read_results.delete(first);
+      read_results.delete(first + 1);
+    endtask
+
+    function void expect_value(string name, logic [31:0] value, logic [31:0] expected);
+      if (value !== expected)
+        fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
+    endfunction
+
+    // Compare both counts with the bench's own tally of deliveries
+    task automatic check_counts(string where);
+      logic [31:0] events;
+      logic [31:0] corners;
+      read_counts(events, corners);
+      if (events !== counted_events || corners !== counted_corners)
+        fail($sformatf("%s: EVENTS %0d and CORNERS %0d, the bench counted %0d and %0d", where, events, corners,
+                       counted_events, counted_corners));
+      else
+        note($sformatf("%s: EVENTS %0d and CORNERS %0d, as counted", where, events, corners));
+      count_events  = events;
+      count_corners = corners;
+    endtask
+
+    // Clear at E, deliver one word at each of E + 1 and E + 2, and read EVENTS at E + 2
+    task automatic count_case_clear();
+      logic [1:0] response;
+      bit         completed;
+
+      note("counts: a clear with words delivered at the two core edges after it");
+      hold_backlog(4);
+      fork
+        axi_write(ADDRESS_EVENTS, 32'hFFFF_FFFF, 4'hF, response, completed, case_write_edge);
+        begin
+          next_edge();
+          axi_read(ADDRESS_EVENTS, case_value, response, completed, case_read_edge);
+        end
+        begin
+          await_handshake_seen(1'b0);
+          plan_ready(seen_edge + 1);
+          plan_ready(seen_edge + 2);
+        end
+      join
+      if (case_write_edge != seen_edge || case_read_edge != seen_edge + 2
+          || delivered_at(seen_edge + 1) != 1 || delivered_at(seen_edge + 2) != 1)
+        fail($sformatf("clear case not reached: clear at %0d, read at %0d, words at %0d and %0d: %0d and %0d", case_write_edge,
+                       case_read_edge, seen_edge + 1, seen_edge + 2, delivered_at(seen_edge + 1),
+                       delivered_at(seen_edge + 2)));
+      expect_value("EVENTS at E + 2 after the clear", case_value, 1);
+      read_counts(count_events, count_corners);
+      expect_value("EVENTS after the clear", count_events, 2);
+      expect_value("CORNERS after the clear", count_corners, corners_at(seen_edge + 1) + corners_at(seen_edge + 2));
+      release_backlog();
+    endtask
+
+    // Read EVENTS at the edge of a corner word's delivery, which leaves the word out of the pair
+    task automatic count_case_corner_read();
+      logic [1:0] response;
+      bit         completed;
+
+      note("counts: an EVENTS read at the edge of a corner word's delivery");
+      reg_write(ADDRESS_THRESHOLD, 32'h0000_8000);
+      reg_write(ADDRESS_EVENTS, 32'h0);
+      offer_words(3);
+      hold_backlog(3);
+      fork
+        axi_read(ADDRESS_EVENTS, case_value, response, completed, case_read_edge);
+        begin
+          await_handshake_seen(1'b1);
+          plan_ready(seen_edge);
+        end
+      join
+      if (case_read_edge != seen_edge || corners_at(seen_edge) != 1)
+        fail($sformatf("corner read case not reached: read at %0d, corner word expected at %0d, %0d delivered there",
+                       case_read_edge, seen_edge, corners_at(seen_edge)));
+      expect_value("EVENTS at a corner word's delivery", case_value, 3);
+      reg_read(ADDRESS_CORNERS, count_corners);
+      expect_value("CORNERS after it", count_corners, 3);
+      read_counts(count_events, count_corners);
+      expect_value("EVENTS after the corner word", count_events, 4);
+      expect_value("CORNERS after the corner word", count_corners, 4);
+      release_backlog();
+      reg_write(ADDRESS_THRESHOLD, 32'h0000_0064);
+    endtask
+
+    // Read EVENTS and clear at one edge E, with words delivered at E and E + 1
+    task automatic count_case_meet();
+      logic [1:0]  response;
+      bit          completed;
+      logic [31:0] corners_before;
+
+      note("counts: an EVENTS read and a clear at one edge, at the edge of a delivery");
+      reg_write(ADDRESS_EVENTS, 32'h0);
+      offer_words(2);
+      corners_before = counted_corners;
+      hold_backlog(3);
+      fork
+        axi_write(ADDRESS_EVENTS, 32'h0, 4'h0, response, completed, case_write_edge);
+        axi_read(ADDRESS_EVENTS, case_value, response, completed, case_read_edge);
+        begin
+          await_handshake_seen(1'b0);
+          plan_ready(seen_edge);
+          plan_ready(seen_edge + 1);
+        end
+      join
+      if (case_write_edge != seen_edge || case_read_edge != seen_edge || delivered_at(seen_edge) != 1
+          || delivered_at(seen_edge + 1) != 1)
+        fail($sformatf("read and clear not met: clear at %0d, read at %0d, words at %0d and %0d: %0d and %0d",
+                       case_write_edge, case_read_edge, seen_edge, seen_edge + 1, delivered_at(seen_edge),
+                       delivered_at(seen_edge + 1)));
+      expect_value("EVENTS read with the clear", case_value, 2);
+      reg_read(ADDRESS_CORNERS, count_corners);
+      expect_value("CORNERS read with the clear", count_corners, corners_before);
+      read_counts(count_events, count_corners);
+      expect_value("EVENTS after the clear", count_events, 1);
+      expect_value("CORNERS after the clear", count_corners, corners_at(seen_edge + 1));
+      release_backlog();
+    endtask
+
+    // Read EVENTS and CORNERS back to back while words flow
+    task automatic count_pairs_in_stream(int pairs);
+      note($sformatf("counts: %0d EVENTS and CORNERS pairs read back to back in a stream", pairs));
+      set_master_ready(100, 1'b1);
+      for (int i = 0; i < 40 * pairs; i++)
+        offer_at(STRIP_WIDTH * (i % 4) + random_range(5, 154), random_range(5, 474));
+      for (int i = 0; i < pairs; i++) begin
+        read_counts(count_events, count_corners);
+        if (count_corners > count_events)
+          fail($sformatf("CORNERS %0d is above EVENTS %0d", count_corners, count_events));
+        idle(random_range(0, 20));
+      end
+      drain();
+      set_master_ready(100);
+    endtask
+
+    // Run the register cases of the counts
+    task automatic count_cases();
+      count_case_clear();
+      count_case_corner_read();
+      count_case_meet();
+      count_pairs_in_stream(12);
+
+      note("counts: a CORNERS write is ignored, 0x14 is unmapped");
+      reg_read(ADDRESS_EVENTS, count_events);
+      reg_write(ADDRESS_CORNERS, 32'hFFFF_FFFF);
+      reg_read(ADDRESS_CORNERS, case_value);
+      expect_value("CORNERS after a write to it", case_value, counted_corners);
+      reg_write(8'h14, 32'hFFFF_FFFF);
+      reg_check(8'h14);
+      check_counts("counts after the register cases");
+    endtask
+
+    // Fill one region of strip 2, reset the core and fill it again in the reverse order
+    // A region that is not yet full still holds the addresses of its slots from before the reset, so a refill
+    // message that wrongly carried a clear would remove a pixel that the refill has already set again.
+    task automatic refill_after_reset();
+      note("resets: a region of strip 2 refilled in the reverse order after a core reset");
+      for (int i = 0; i < 16; i++)
+        offer_at(352 + i % 4, 32 + i / 4);
+      drain();
+      pulse_core_reset(5);
+      wait_clear();
+      for (int i = 15; i >= 0; i--)
+        offer_at(352 + i % 4, 32 + i / 4);
+      for (int i = 0; i < 4; i++)
+        offer_at(353 + i % 2, 33 + i / 2);
+      drain();
+    endtask
+
+    // Reset the core with words delivered at A, A + 1 and A + 2, none of which may be counted
+    task automatic count_core_reset_case();
+      logic [31:0] corners_before;
+      longint      first_low;
+
+      note("resets: a core reset clears the counts and keeps CORNERS");
+      reg_write(ADDRESS_THRESHOLD, 32'h0000_8000);
+      reg_write(ADDRESS_EVENTS, 32'h0);
+      offer_words(12);
+      read_counts(count_events, count_corners);
+      corners_before = count_corners;
+      hold_backlog(4);
+      plan_ready(cycle + 2);
+      plan_ready(cycle + 3);
+      plan_ready(cycle + 4);
+      step();
+      first_low = cycle + 1;
+      drive_core_reset(1'b0);
+      step(30);
+      reg_read(ADDRESS_CORNERS, case_value);
+      expect_value("CORNERS in a core reset", case_value, corners_before);
+      reg_read(ADDRESS_EVENTS, case_value);
+      expect_value("EVENTS in a core reset", case_value, 0);
+      reg_read(ADDRESS_CORNERS, case_value);
+      expect_value("CORNERS after an EVENTS read in a core reset", case_value, 0);
+      drive_core_reset(1'b1);
+      wait_clear();
+      if (delivered_at(first_low) + delivered_at(first_low + 1) + delivered_at(first_low + 2) != 3)
+        fail($sformatf("core reset case not reached: %0d, %0d and %0d words at edges A to A + 2 (A is %0d)",
+                       delivered_at(first_low), delivered_at(first_low + 1), delivered_at(first_low + 2), first_low));
+      set_score_ready(READY_HIGH);
+      offer_words(5);
+      read_counts(count_events, count_corners);
+      expect_value("EVENTS after a core reset", count_events, 5);
+      expect_value("CORNERS after a core reset", count_corners, 5);
+    endtask
+
+    // Reset the registers with words flowing, which clears CORNERS and leaves the counts counting
+    task automatic count_axi_reset_case();
+      note("resets: a register reset clears CORNERS and leaves the counts counting");
+      reg_write(ADDRESS_THRESHOLD, 32'h0000_8000);
+      reg_write(ADDRESS_EVENTS, 32'h0);
+      offer_words(10);
+      read_counts(count_events, count_corners);
+      expect_value("CORNERS before a register reset", count_corners, 10);
+      for (int i = 0; i < 60; i++)
+        offer_at(STRIP_WIDTH * (i % 4) + random_range(5, 154), random_range(5, 474));
+      fork
+        begin
+          step(40);
+          pulse_axi_reset(5);
+        end
+        drain();
+      join
+      reg_read(ADDRESS_CORNERS, case_value);
+      expect_value("CORNERS after a register reset", case_value, 0);
+      read_counts(count_events, count_corners);
+      expect_value("EVENTS after a register reset", count_events, 70);
+      expect_value("CORNERS read after a register reset", count_corners, counted_corners);
+    endtask
+
+    // Clear the counts a given number of core edges from a register reset
+    // A request that meets ready at the edge where the registers reset is not taken, as for K, so only a clear
+    // taken before that edge must act.
+    task automatic clear_in_axi_reset(int reset_step);
+      logic [1:0] response;
+      bit         completed;
+
+      offer_words(1);
+      next_edge();
+      fork
+        begin
+          step(4);
+          axi_write(ADDRESS_EVENTS, 32'h0, 4'hF, response, completed, case_write_edge);
+        end
+        begin
+          step(reset_step);
+          pulse_axi_reset(4);
+        end
+      join
+      if (case_write_edge == register_reset_edge - 2)
+        late_clears++;
+      reg_read(ADDRESS_EVENTS, case_value);
+      if (case_write_edge != register_reset_edge)
+        expect_value($sformatf("EVENTS after a clear at %0d, register reset at %0d", case_write_edge,
+                               register_reset_edge), case_value, 0);
+      expect_value("EVENTS after a clear and a register reset", case_value, counted_events);
     endtask
 
     // Write a random value to K or THRESHOLD
@@ -501,6 +826,17 @@
       for (int i = 0; i < 4; i++)
         offer_cluster(random_range(20, 620), random_range(20, 460), 12, 4);
       drain();
+
+      refill_after_reset();
+      count_core_reset_case();
+      count_axi_reset_case();
+
+      note("resets: register reset in each cycle of a clear");
+      for (int reset_step = 0; reset_step < 18; reset_step++)
+        clear_in_axi_reset(reset_step);
+      note($sformatf("resets: %0d of 18 clears taken at the master edge before the registers reset", late_clears));
+      if (late_clears == 0)
+        fail("no clear was taken at the master edge before the registers reset");
     endtask
 
     // Run register and event traffic side by side
@@ -681,7 +1017,7 @@
       bit          read_done;
       longint      write_edge;
       longint      read_edge;
-      logic [7:0]  unmapped[6] = '{8'h0C, 8'h10, 8'h1F, 8'h40, 8'h80, 8'hFC};
+      logic [7:0]  unmapped[6] = '{8'h14, 8'h18, 8'h1F, 8'h40, 8'h80, 8'hFC};
 
       note("axi: full and partial writes");
       reg_write(ADDRESS_K, 32'hFFFF_1234);
@@ -701,6 +1037,8 @@
       reg_write(8'h07, 32'h0000_0064);
       reg_check(8'h05);
       reg_check(8'h0A);
+      reg_check(8'h0E);
+      reg_check(8'h13);
 
       note("axi: unmapped addresses and STATUS writes");
       foreach (unmapped[i]) begin
@@ -759,6 +1097,8 @@
         drain();
       join
       drain();
+
+      count_cases();
     endtask
 
     task automatic test_halo_bank();
@@ -945,6 +1285,32 @@
       end
       set_score_ready(READY_HIGH);
       drain();
+
+      note("random: EVENTS and CORNERS read and cleared in traffic");
+      set_score_ready(READY_RANDOM, random_range(30, 95));
+      set_master_ready(random_range(30, 100), random_percent(50));
+      for (int i = 0; i < 12; i++)
+        offer_cluster(random_range(0, SENSOR_WIDTH - 1), random_range(0, SENSOR_HEIGHT - 1), random_range(4, 24),
+                      random_range(1, 6), random_range(0, 4));
+      fork
+        for (int i = 0; i < 40; i++) begin
+          case (random_range(0, 4))
+            0: reg_write(ADDRESS_EVENTS, random_word(), 4'(random_range(0, 15)));
+            1: reg_check(ADDRESS_CORNERS);
+            2: begin
+              post_read(ADDRESS_EVENTS);
+              post_read(ADDRESS_CORNERS);
+              wait_transfers();
+            end
+            default: reg_check(ADDRESS_EVENTS);
+          endcase
+          idle(random_range(0, 12));
+        end
+        drain(200000);
+      join
+      set_score_ready(READY_HIGH);
+      set_master_ready(100);
+      drain();
     endtask
 
     // Replay the protocol models' counterexamples
@@ -1053,6 +1419,21 @@
               drain();
             end
           end
+
+      long_stream();
+    endtask
+
+    // Stream words until EVENTS passes 0x10000, spread over the strips in turn
+    task automatic long_stream();
+      int words;
+      words = 32'h1_0040 - int'(counted_events);
+      note($sformatf("stress: %0d more words in one stream, so that EVENTS carries bits 31 to 16", words));
+      for (int i = 0; i < words; i++)
+        offer_at(STRIP_WIDTH * (i % 4) + random_range(0, STRIP_WIDTH - 1), random_range(0, SENSOR_HEIGHT - 1));
+      drain(longint'(words) * 4);
+      check_counts("stress: after the stream");
+      if (count_events[31:16] == '0)
+        fail($sformatf("EVENTS %0d has no bit above 15 set", count_events));
     endtask
 
     task automatic run(string test_name);
@@ -1074,6 +1455,7 @@
       endcase
       drain();
       step(10);
+      check_counts("end of run");
     endtask
 
   endclass
