diff -ruN a/tb/axi_lite_master.sv b/tb/axi_lite_master.sv
--- a/tb/axi_lite_master.sv
+++ b/tb/axi_lite_master.sv
@@ -72,16 +72,21 @@
   bit   held_last    = 1'b0;
   bit   checking     = 1'b0;
 
+  // Response readies as drawn, raised while the reset pin is low when a test asks for it
+  logic bready_drawn = 1'b0;
+  logic rready_drawn = 1'b0;
+
+  assign bready = bready_drawn || (readies_in_reset && axi_rst_n === 1'b0);
+  assign rready = rready_drawn || (readies_in_reset && axi_rst_n === 1'b0);
+
   initial begin
     awaddr  = '0;
     awvalid = 1'b0;
     wdata   = '0;
     wstrb   = '0;
     wvalid  = 1'b0;
-    bready  = 1'b0;
     araddr  = '0;
     arvalid = 1'b0;
-    rready  = 1'b0;
   end
 
   function automatic target_t decode(logic [7:0] address);
@@ -122,8 +127,17 @@
     bit lenient_ready;
     bit bvalid_before;
     bit rvalid_before;
+    bit pin_low;
+
+    // The response valids are low at every edge with the pin low, from its fall on
+    pin_low = axi_rst_n === 1'b0;
+    if (pin_low) begin
+      expect_bvalid = 1'b0;
+      expect_rvalid = 1'b0;
+      events_read   = 1'b0;
+    end
 
-    if (checking) begin
+    if (checking && !scan_hold) begin
       // Take either reading of a request seen at the response handshake edge
       if (either_ready_write && awready === 1'b1 && wready === 1'b1) begin
         expect_ready_write = 1'b1;
@@ -138,6 +152,14 @@
         early_ready_noted = 1'b1;
       end
 
+      // Take a ready that the pin's fall has cleared
+      if (pin_low && expect_ready_write && !(awready === 1'b1 && wready === 1'b1))
+        expect_ready_write = 1'b0;
+      if (pin_low && expect_ready_read && arready !== 1'b1)
+        expect_ready_read = 1'b0;
+      if (pin_low && (bvalid === 1'b1 || rvalid === 1'b1))
+        valids_in_reset++;
+
       compare("awready", awready, expect_ready_write);
       compare("wready", wready, expect_ready_write);
       compare("bvalid", bvalid, expect_bvalid);
@@ -283,12 +305,22 @@
   // Allow AXI outputs to change only at the master's edges
   logic [38:0] sample_between;
 
+  // The pin's fall clears the response valids between the master's edges, and they stay low while it is low
   always @(posedge clk) begin
     logic [38:0] sample_now;
     sample_now = {awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata};
+    if (checking && !scan_hold && axi_rst_n === 1'b0) begin
+      if (axi_phase === 1'b0 && (bvalid !== 1'b0 || rvalid !== 1'b0))
+        fail($sformatf("AXI bvalid %b and rvalid %b at a core edge with the register reset pin low", bvalid,
+                       rvalid));
+      sample_now[38] = 1'b0;
+      sample_now[34] = 1'b0;
+      sample_between[38] = 1'b0;
+      sample_between[34] = 1'b0;
+    end
     if (axi_phase === 1'b0)
       sample_between = sample_now;
-    else if (checking && sample_now !== sample_between)
+    else if (checking && !scan_hold && sample_now !== sample_between)
       fail($sformatf("AXI outputs changed at a core edge between the master's edges (%h, then %h)",
                      sample_between, sample_now));
   end
@@ -381,7 +413,7 @@
         void'(write_outstanding.pop_front());
       if (answered > 0)
         waited = 0;
-      bready = random_percent(bready_percent);
+      bready_drawn = random_percent(bready_percent);
     end
   end
 
@@ -434,7 +466,7 @@
         void'(read_outstanding.pop_front());
       if (answered > 0)
         waited = 0;
-      rready = random_percent(rready_percent);
+      rready_drawn = random_percent(rready_percent);
     end
   end
 
diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -18,6 +18,18 @@
   // Drive these pins from the tests
   logic core_reset_pin = 1'b0;
   logic axi_reset_pin  = 1'b0;
+  logic test_mode_pin  = 1'b0;
+  logic scan_en_pin    = 1'b0;
+
+  // Stop the core clock low, or run it at the shift period
+  bit clock_stopped = 1'b0;
+  bit shift_clock   = 1'b0;
+
+  // Pause the port checks while the registers hold scan data
+  bit scan_hold = 1'b0;
+
+  // Raise the master's response readies while the register reset pin is low
+  bit readies_in_reset = 1'b0;
 
   typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_PLANNED} ready_mode_t;
 
@@ -31,6 +43,12 @@
   bit offer_seen       = 1'b0;
   bit write_ready_seen = 1'b0;
   bit read_ready_seen  = 1'b0;
+  bit bvalid_seen      = 1'b0;
+  bit rvalid_seen      = 1'b0;
+
+  // Transfers at the first two edges of a core reset, and AXI edges with a response valid high in a register reset
+  int unsigned reset_edge_transfers = 0;
+  int unsigned valids_in_reset      = 0;
 
   // Report progress and failures
   int unsigned error_count = 0;
@@ -208,6 +226,11 @@
   int          tracked_strip = -1;
   longint      strip_deliveries[$];
 
+  // Keep the acceptance edge and latency of each word shown while a test asks for them
+  bit          keeping_latencies = 1'b0;
+  longint      kept_accepts[$];
+  longint      kept_latencies[$];
+
   // Pass AXI requests and results, one transfer at a time on each channel
   typedef struct {
     logic [7:0]  address;
@@ -419,6 +442,10 @@
     // Check the word itself
     item = pending[0];
     item.shown = 1'b1;
+    if (keeping_latencies) begin
+      kept_accepts.push_back(item.accept_edge);
+      kept_latencies.push_back(load_edge - item.accept_edge);
+    end
     word_fate(item, may_keep, may_drop);
     if (!item.accepts(word))
       fail($sformatf("word %0d (accepted at %0d) is %s, expected %s (%0d K and %0d THRESHOLD values allowed)",
diff -ruN a/tb/corner_detector_tb.sv b/tb/corner_detector_tb.sv
--- a/tb/corner_detector_tb.sv
+++ b/tb/corner_detector_tb.sv
@@ -13,12 +13,14 @@
   localparam int CLEAR_FIRST = 514;
   localparam int CLEAR_LAST  = 521;
 
+  localparam real SHIFT_PERIOD_NS = 40.0;
+
   // Ports
   logic         clk          = 1'b0;
   logic         rst_n;
   logic         axi_rst_n;
-  logic         test_mode    = 1'b0;
-  logic         scan_en      = 1'b0;
+  logic         test_mode;
+  logic         scan_en;
   logic [19:0]  scan_in      = '0;
   logic [19:0]  scan_out;
   logic         axi_phase    = 1'b0;
@@ -107,13 +109,16 @@
 
   assign rst_n     = core_reset_pin;
   assign axi_rst_n = axi_reset_pin;
+  assign test_mode = test_mode_pin;
+  assign scan_en   = scan_en_pin;
 
-  // Toggle the core clock
+  // Toggle the core clock, which stops only while low
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
     forever begin
-      #(period_ns / 2.0);
-      clk = ~clk;
+      #((shift_clock ? SHIFT_PERIOD_NS : period_ns) / 2.0);
+      if (clk || !clock_stopped)
+        clk = ~clk;
     end
   end
 
@@ -166,6 +171,12 @@
     delivered = 1'b0;
     taken     = 1'b0;
 
+    if (edge_now > watchdog_limit) begin
+      $display("[%0d] ERROR watchdog: the run did not end within %0d edges", edge_now, watchdog_limit);
+      $display("BENCH FAIL: watchdog after %0d edges", watchdog_limit);
+      $finish;
+    end
+
     // Follow the core reset pin
     if (reset_pins[0] === 1'b0 && reset_pins[1] !== 1'b0) begin
       core_reset_edge = edge_now;
@@ -195,12 +206,28 @@
       end
     end
 
+    // Judge nothing while the registers hold scan data
+    if (scan_hold) begin
+      while (readout_pkg::accepted.size() > 0) begin
+        item = readout_pkg::accepted.pop_front();
+        fail($sformatf("event accepted at edge %0d in scan shift, with no event offered", item.edge_number));
+      end
+      earlier_valid = 1'b0;
+      last_valid    = 1'b0;
+      return;
+    end
+
     // Take accepted events into the model
+    // The ingress is held from the second edge after the pin is first sampled low, so a transfer is refused
+    // from there on. One at either of the first two edges is dropped with the events in flight.
     apply_option_log(edge_now, 1'b0);
     while (readout_pkg::accepted.size() > 0) begin
       item = readout_pkg::accepted.pop_front();
-      if (held)
-        fail($sformatf("event accepted at edge %0d while the core is in reset", item.edge_number));
+      if (held || reset_pins[2] === 1'b0)
+        fail($sformatf("event accepted at edge %0d while the core is in reset (pin first sampled low at %0d)",
+                       item.edge_number, core_reset_edge));
+      else if (reset_pins[0] === 1'b0 || reset_pins[1] === 1'b0)
+        reset_edge_transfers++;
       else if (clear_running)
         fail($sformatf("event accepted at edge %0d before the surface clear ended", item.edge_number));
       accept_event(item.data, item.edge_number);
@@ -285,12 +312,6 @@
     last_valid    = sample_valid;
     last_ready    = sample_ready;
     last_data     = sample_data;
-
-    if (edge_now > watchdog_limit) begin
-      $display("[%0d] ERROR watchdog: the run did not end within %0d edges", edge_now, watchdog_limit);
-      $display("BENCH FAIL: watchdog after %0d edges", watchdog_limit);
-      $finish;
-    end
   endfunction
 
   always @(negedge clk) begin
@@ -306,6 +327,11 @@
 
     // Show the tests what the next edges will take
     offer_seen       = score_valid === 1'b1;
+    bvalid_seen      = s_axi_bvalid === 1'b1;
+    rvalid_seen      = s_axi_rvalid === 1'b1;
+    scan_in         <= scan_en_pin ? 20'(random_word()) : '0;
+    if (readout_pkg::idle_noise)
+      readout_pkg::idle_data = {8'(random_word()), random_word()};
     write_ready_seen = s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_awvalid === 1'b1
                        && s_axi_wvalid === 1'b1;
     read_ready_seen  = s_axi_arready === 1'b1 && s_axi_arvalid === 1'b1;
@@ -335,8 +361,9 @@
     axi_phase = phase[0];
 
     case (test_name)
-      "resets":       watchdog_limit = 70000;
-      "workload":     watchdog_limit = 40000;
+      "resets":       watchdog_limit = 90000;
+      "workload":     watchdog_limit = 90000;
+      "boundary_rate": watchdog_limit = 60000;
       "stress":       watchdog_limit = 200000;
       "corners_only": watchdog_limit = 40000;
       "ctrl_resets":  watchdog_limit = 60000;
diff -ruN a/tb/corner_tests_pkg.sv b/tb/corner_tests_pkg.sv
--- a/tb/corner_tests_pkg.sv
+++ b/tb/corner_tests_pkg.sv
@@ -19,10 +19,17 @@
 
   localparam int  LATENCY_LIMIT       = 30;
   localparam int  PIPELINE_LATENCY    = 27;
+  localparam int  JOB_CYCLES          = 7;
   localparam real RATE_LIMIT          = 65.0;
   localparam real HALO_INTERVAL_LIMIT = 7.0;
   localparam int  STALL_EDGES         = 90;
 
+  // Sustained rate: 65 Mevent/s at 115 MHz, which also covers 70 Mevent/s at 125 MHz
+  localparam real RATE_PER_CYCLE      = 65.0 / 115.0;
+  localparam int  RATE_SETTLE_EDGES   = 3000;
+  localparam int  RATE_WINDOW_EDGES   = 20000;
+  localparam int  SHIFT_EDGES         = 300;
+
   class corner_tests;
 
     int unsigned seed            = 1;
@@ -55,6 +62,16 @@
     int unsigned dropped_mark    = 0;
     int unsigned either_mark     = 0;
     int unsigned loose_mark      = 0;
+    bit          write_done      = 1'b0;
+    bit          read_done       = 1'b0;
+    logic [1:0]  read_response   = '0;
+    bit          rate_done       = 1'b0;
+    longint      rate_mark       = 0;
+    longint      rate_taken      = 0;
+    int unsigned transfers_mark  = 0;
+    longint      pair_spacing    = 0;
+    longint      pair_expected   = 0;
+    string       pair_latencies  = "";
 
     // Change bench state only through these methods: Verilator can drop a store that a later store in the same
     // method overwrites, even when the method waits in between
@@ -77,6 +94,49 @@
       overlap_requests = overlap;
     endfunction
 
+    function void stop_clock(bit stop);
+      clock_stopped = stop;
+    endfunction
+
+    function void set_shift(bit on);
+      shift_clock = on;
+    endfunction
+
+    function void drive_scan(logic level);
+      test_mode_pin = level;
+      scan_en_pin   = level;
+    endfunction
+
+    function void set_scan_enable(logic level);
+      scan_en_pin = level;
+    endfunction
+
+    function void set_test_mode(logic level);
+      test_mode_pin = level;
+    endfunction
+
+    function void pause_readout(bit on);
+      readout_pkg::paused = on;
+    endfunction
+
+    function void set_idle_noise(bit on);
+      readout_pkg::idle_noise = on;
+    endfunction
+
+    function void hold_checks(bit on);
+      scan_hold = on;
+    endfunction
+
+    function void raise_readies_in_reset(bit on);
+      readies_in_reset = on;
+    endfunction
+
+    function void keep_latencies(bit on);
+      keeping_latencies = on;
+      kept_accepts.delete();
+      kept_latencies.delete();
+    endfunction
+
     function void set_polling(bit on);
       polling = on;
       if (on) begin
@@ -643,6 +703,41 @@
       report_latency();
     endtask
 
+    // Offer pairs of events to one strip, the second 1 to 12 cycles after the first
+    // The window stage takes the next job while the Sobel stage works on the one before, so the second event
+    // waits only for the Sobel stage: it is scored at the pipeline latency plus the cycles by which it follows
+    // the first by less than one job, and from one job apart on at the pipeline latency itself.
+    task automatic spaced_pairs();
+      note($sformatf("latency: pairs of events in one strip, 1 to 12 cycles apart, a job every %0d cycles",
+                     JOB_CYCLES));
+      for (int strip = 0; strip < 4; strip++) begin
+        pair_latencies = "";
+        for (int gap = 0; gap < 12; gap++) begin
+          keep_latencies(1'b1);
+          offer_at(STRIP_WIDTH * strip + 60, 200);
+          offer_at(STRIP_WIDTH * strip + 100, 260, gap);
+          drain();
+          if (kept_latencies.size() != 2) begin
+            fail($sformatf("pair in strip %0d: %0d words shown, expected 2", strip, kept_latencies.size()));
+            continue;
+          end
+          pair_spacing   = kept_accepts[1] - kept_accepts[0];
+          pair_expected  = PIPELINE_LATENCY + (pair_spacing < JOB_CYCLES ? JOB_CYCLES - pair_spacing : 0);
+          pair_latencies = $sformatf("%s %0d", pair_latencies, kept_latencies[1]);
+          if (pair_spacing != gap + 1)
+            fail($sformatf("pair case not reached in strip %0d: events %0d cycles apart, planned %0d", strip,
+                           pair_spacing, gap + 1));
+          else if (kept_latencies[0] != PIPELINE_LATENCY || kept_latencies[1] != pair_expected)
+            fail($sformatf("strip %0d, events %0d cycles apart: latencies %0d and %0d edges, expected %0d and %0d",
+                           strip, pair_spacing, kept_latencies[0], kept_latencies[1], PIPELINE_LATENCY,
+                           pair_expected));
+          step(5);
+        end
+        note($sformatf("latency: strip %0d, second event of the pair scored after%s edges", strip, pair_latencies));
+      end
+      keep_latencies(1'b0);
+    endtask
+
     function void report_latency();
       $display("FIGURE latency_cycles %0d", worst_latency);
       if (worst_latency > LATENCY_LIMIT)
@@ -827,6 +922,8 @@
         check_strip_after_reset(strip_of(21 + (offset * 151) % 600), offset);
       end
 
+      resets_in_stream(16);
+
       note("resets: STATUS polled through a core reset, registers served meanwhile");
       set_polling(1'b1);
       fork
@@ -870,6 +967,186 @@
         fail("no clear was taken at the master edge before the registers reset");
     endtask
 
+    // Reset the core repeatedly while the macro offers an event in every cycle
+    // Each reset falls at another point of the bursts and of the AXI phase. The bench refuses any transfer from
+    // the second edge after the pin is first sampled low, and drops those at the first two with the events in
+    // flight.
+    task automatic resets_in_stream(int resets);
+      note($sformatf("resets: %0d core resets of 4 cycles with an event offered in every cycle", resets));
+      transfers_mark = reset_edge_transfers;
+      for (int round = 0; round < resets; round++) begin
+        for (int burst = 0; burst < 12; burst++)
+          for (int i = 0; i < 8; i++)
+            offer_at(STRIP_WIDTH * (burst % 4) + random_range(0, STRIP_WIDTH - 1), random_range(0, 479));
+        step(random_range(24, 72));
+        if (readout_pkg::waiting() == 0 || !readout_pkg::presenting)
+          fail("resets in a stream: the macro ran out of events before the reset");
+        pulse_core_reset(4);
+        wait_clear();
+      end
+      drain();
+      note($sformatf("resets: %0d transfers at the first two edges of %0d resets, dropped with the events in flight",
+                     reset_edge_transfers - transfers_mark, resets));
+      if (reset_edge_transfers == transfers_mark)
+        fail("resets in a stream: no transfer met the first two edges of a reset");
+    endtask
+
+    // Reset the registers with a write response and read data held by the master
+    // Both valids must be low at every edge with the pin low, so with the readies raised in the reset neither
+    // response is taken.
+    task automatic axi_reset_with_responses(int resets);
+      note($sformatf("axi: %0d register resets with a write response and read data waiting, readies high in them",
+                     resets));
+      valids_in_reset = 0;
+      for (int round = 0; round < resets; round++) begin
+        set_master_ready(0);
+        fork
+          axi_write(ADDRESS_K, 32'h0000_0300 + round, 4'hF, case_response, write_done, case_write_edge);
+          axi_read(ADDRESS_THRESHOLD, case_value, read_response, read_done, case_read_edge);
+          begin
+            probe_start = cycle;
+            while (!(bvalid_seen && rvalid_seen) && cycle < probe_start + 40)
+              step();
+            if (!(bvalid_seen && rvalid_seen))
+              fail("register reset case not reached: no write response and read data waiting");
+            step(random_range(1, 4));
+            raise_readies_in_reset(1'b1);
+            pulse_axi_reset(4 + round % 3);
+            raise_readies_in_reset(1'b0);
+          end
+        join
+        if (write_done || read_done)
+          fail($sformatf("register reset %0d: %s taken while the pin was low (register reset at %0d)", round,
+                         write_done ? (read_done ? "write response and read data" : "write response") : "read data",
+                         register_reset_edge));
+        set_master_ready(100);
+        reg_check(ADDRESS_K);
+        reg_check(ADDRESS_THRESHOLD);
+      end
+      note($sformatf("axi: %0d AXI edges with the register reset pin low and a response valid high", valids_in_reset));
+    endtask
+
+    // Shift the chains with events in flight, then return to func through both resets
+    // The macro drives arbitrary data while it shows no event, so the gated registers that capture at every
+    // edge in test mode take values that no event carries. One strip is given a backlog, so that its queue is
+    // still full when the shift starts. An RTL check that fires in the shift stops the run with an error.
+    task automatic scan_and_return(int strip);
+      note($sformatf("scan: shift with a backlog in strip %0d, the macro driving arbitrary data while idle", strip));
+      set_idle_noise(1'b1);
+      for (int i = 0; i < 48; i++)
+        offer_at(strip * STRIP_WIDTH + random_range(0, STRIP_WIDTH - 1), random_range(0, SENSOR_HEIGHT - 1));
+      offer_stream(4);
+      step(40);
+      pause_readout(1'b1);
+      step(2);
+      if (pending.size() == 0 || readout_pkg::waiting() == 0)
+        fail("scan case not reached: no event in flight or none left in the macro");
+      note($sformatf("scan: %0d events in flight and %0d held in the macro; clk stopped, test_mode and scan_en raised",
+                     pending.size(), readout_pkg::waiting()));
+
+      // Change the modes with clk stopped
+      hold_checks(1'b1);
+      stop_clock(1'b1);
+      #(4 * period_ns);
+      drive_scan(1'b1);
+      #(4 * period_ns);
+      set_shift(1'b1);
+      stop_clock(1'b0);
+      step(SHIFT_EDGES);
+      stop_clock(1'b1);
+      #(160.0);
+      note($sformatf("scan: %0d edges shifted at 40 ns with both resets high", SHIFT_EDGES));
+
+      // Leave test mode with both resets low, which the bypass passes on at once
+      set_scan_enable(1'b0);
+      set_shift(1'b0);
+      drive_core_reset(1'b0);
+      drive_axi_reset(1'b0);
+      #(4 * period_ns);
+      set_test_mode(1'b0);
+      #(4 * period_ns);
+      stop_clock(1'b0);
+      step(16);
+      hold_checks(1'b0);
+      step(4);
+      drive_core_reset(1'b1);
+      drive_axi_reset(1'b1);
+      note("scan: back in func, resets released");
+      wait_clear();
+      pause_readout(1'b0);
+      reg_check(ADDRESS_K);
+      reg_check(ADDRESS_THRESHOLD);
+      reg_check(ADDRESS_CTRL);
+      offer_stream(16);
+      drain();
+      set_idle_noise(1'b0);
+      check_counts("scan: after the return to func");
+    endtask
+
+    // Offer one round of bursts of 8 per strip on the strips' outer columns
+    function void offer_outer_round(bit both_sides);
+      int column;
+      for (int strip = 0; strip < 4; strip++)
+        for (int i = 0; i < 8; i++) begin
+          column = random_range(0, 3);
+          if (both_sides && random_percent(50))
+            column += STRIP_WIDTH - 4;
+          offer_at(STRIP_WIDTH * strip + column, random_range(0, SENSOR_HEIGHT - 1));
+        end
+    endfunction
+
+    function void start_rate();
+      rate_done  = 1'b0;
+      rate_mark  = 0;
+      rate_taken = 0;
+    endfunction
+
+    function void mark_rate(bit done);
+      if (done)
+        rate_taken = accepted_count - rate_mark;
+      else
+        rate_mark = accepted_count;
+      rate_done = done;
+    endfunction
+
+    function string rate_case(bit both_sides);
+      if (both_sides)
+        return "case B, four westmost or four eastmost columns";
+      return "case A, four westmost columns";
+    endfunction
+
+    // Count transfers with an event offered in every cycle on the strips' outer columns
+    // Case A keeps to each strip's four westmost columns, so every event of strips 1 to 3 also sends a halo
+    // copy west; case B takes the four westmost or the four eastmost at random.
+    task automatic outer_column_rate(bit both_sides);
+      real per_cycle;
+
+      note($sformatf("rate: %s of each strip, bursts of 8 per strip", rate_case(both_sides)));
+      start_rate();
+      fork
+        while (!rate_done) begin
+          if (readout_pkg::waiting() < 64)
+            offer_outer_round(both_sides);
+          step();
+        end
+        begin
+          step(RATE_SETTLE_EDGES);
+          mark_rate(1'b0);
+          step(RATE_WINDOW_EDGES);
+          mark_rate(1'b1);
+        end
+      join
+      drain();
+
+      per_cycle = real'(rate_taken) / real'(RATE_WINDOW_EDGES);
+      note($sformatf("rate: %s, %0d transfers in %0d cycles after %0d: %.4f events per cycle", rate_case(both_sides),
+                     rate_taken, RATE_WINDOW_EDGES, RATE_SETTLE_EDGES, per_cycle));
+      note($sformatf("rate: %.1f Mevent/s at 115 MHz and %.1f at 125 MHz", per_cycle * 115.0, per_cycle * 125.0));
+      if (per_cycle < RATE_PER_CYCLE)
+        fail($sformatf("%s: %.4f events per cycle, below %.4f (65 Mevent/s at 115 MHz)",
+                       rate_case(both_sides), per_cycle, RATE_PER_CYCLE));
+    endtask
+
     // Run register and event traffic side by side
     task automatic mixed_traffic(int clusters, int register_operations, int gap_max);
       for (int i = 0; i < clusters; i++)
@@ -1986,12 +2263,21 @@
       start_up();
       clear_counters();
       case (test_name)
-        "workload":     test_workload();
-        "latency":      test_latency();
+        "workload": begin
+          test_workload();
+          outer_column_rate(1'b0);
+          outer_column_rate(1'b1);
+        end
+        "latency": begin
+          test_latency();
+          spaced_pairs();
+        end
         "resets": begin
           test_resets();
           restart();
           test_ctrl_resets();
+          scan_and_return(3);
+          scan_and_return(1);
         end
         "axi_phase":    test_axi_phase();
         "boundaries":   test_boundaries();
@@ -2004,6 +2290,7 @@
           test_axi();
           restart();
           test_ctrl();
+          axi_reset_with_responses(12);
         end
         "halo_bank":    test_halo_bank();
         "random":       test_random();
@@ -2012,6 +2299,16 @@
         "ctrl":         test_ctrl();
         "corners_only": test_corners_only();
         "ctrl_resets":  test_ctrl_resets();
+        "reset_stream": resets_in_stream(16);
+        "axi_reset_valids": axi_reset_with_responses(12);
+        "scan": begin
+          scan_and_return(3);
+          scan_and_return(1);
+        end
+        "boundary_rate": begin
+          outer_column_rate(1'b0);
+          outer_column_rate(1'b1);
+        end
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
       drain();
diff -ruN a/tb/event_readout_model.sv b/tb/event_readout_model.sv
--- a/tb/event_readout_model.sv
+++ b/tb/event_readout_model.sv
@@ -34,8 +34,11 @@
       shown       = 1'b0;
     end
 
+    if (paused)
+      shown = 1'b0;
+
     // Present the next event once its gap has passed
-    if (!shown && offers.size() > 0) begin
+    if (!shown && !paused && offers.size() > 0) begin
       if (idle_cycles >= offers[0].gap) begin
         event_data <= offers[0].data;
         shown       = 1'b1;
@@ -46,7 +49,7 @@
 
     event_valid <= shown;
     if (!shown)
-      event_data <= '0;
+      event_data <= idle_noise ? idle_data : '0;
     presenting = shown;
   end
 
diff -ruN a/tb/readout_pkg.sv b/tb/readout_pkg.sv
--- a/tb/readout_pkg.sv
+++ b/tb/readout_pkg.sv
@@ -24,6 +24,11 @@
   logic   valid_sampled = 1'b0;
   bit     presenting    = 1'b0;
 
+  // Withdraw the offer, keeping the events, and drive arbitrary data while no event is shown
+  bit          paused     = 1'b0;
+  bit          idle_noise = 1'b0;
+  logic [39:0] idle_data  = '0;
+
   function automatic void offer(logic [39:0] data, int unsigned gap = 0);
     offers.push_back('{data: data, gap: gap});
   endfunction
