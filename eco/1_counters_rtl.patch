diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 23:55:50.061251747 +0000
+++ b/design.json	2026-12-23 23:55:50.072445279 +0000
@@ -19,6 +19,7 @@
     "rtl/top/event_dispatch.sv",
     "rtl/top/result_merge.sv",
     "rtl/top/event_egress.sv",
+    "rtl/top/event_counter.sv",
     "rtl/top/control_regs.sv",
     "rtl/top/corner_detector.sv"
   ],
diff -ruN a/rtl/top/control_regs.sv b/rtl/top/control_regs.sv
--- a/rtl/top/control_regs.sv	2026-12-23 23:55:50.062777473 +0000
+++ b/rtl/top/control_regs.sv	2026-12-23 23:55:50.072779144 +0000
@@ -23,13 +23,18 @@
   output logic        s_axi_rvalid,
   input  logic        s_axi_rready,
   input  logic        clear_running,
+  input  logic [31:0] event_count,
+  input  logic [31:0] corner_count,
   output logic [15:0] cfg_k,
-  output logic [15:0] cfg_threshold
+  output logic [15:0] cfg_threshold,
+  output logic        count_clear
 );
 
   localparam logic [5:0]  K_INDEX = 6'h00;
   localparam logic [5:0]  THRESHOLD_INDEX = 6'h01;
   localparam logic [5:0]  STATUS_INDEX = 6'h02;
+  localparam logic [5:0]  EVENTS_INDEX = 6'h03;
+  localparam logic [5:0]  CORNERS_INDEX = 6'h04;
   localparam logic [31:0] RESET_VALUE = {16'h0064, 16'h0A3D};
 
   logic        axi_enable;
@@ -43,13 +48,16 @@
   logic        read_accept;
   logic        read_done;
   logic        read_mapped;
-  logic [15:0] read_value;
+  logic [31:0] read_value;
   logic        read_clk;
   logic        write_error;
   logic        read_error;
-  logic [15:0] read_word;
+  logic [31:0] read_word;
   logic [3:0]  byte_write;
   logic [31:0] register_bytes;
+  logic        clear_pending;
+  logic        snapshot_clk;
+  logic [31:0] corner_snapshot;
   logic [21:0] unused_bits;
 
   // Open the gate in the cycle before each neighbour AXI edge
@@ -80,8 +88,10 @@
   // Decode word addresses
   assign write_index = s_axi_awaddr[7:2];
   assign read_index = s_axi_araddr[7:2];
-  assign write_mapped = write_index == K_INDEX || write_index == THRESHOLD_INDEX || write_index == STATUS_INDEX;
-  assign read_mapped = read_index == K_INDEX || read_index == THRESHOLD_INDEX || read_index == STATUS_INDEX;
+  assign write_mapped = write_index == K_INDEX || write_index == THRESHOLD_INDEX || write_index == STATUS_INDEX
+    || write_index == EVENTS_INDEX || write_index == CORNERS_INDEX;
+  assign read_mapped = read_index == K_INDEX || read_index == THRESHOLD_INDEX || read_index == STATUS_INDEX
+    || read_index == EVENTS_INDEX || read_index == CORNERS_INDEX;
 
   // Accept address and data together, none while a response is pending
   assign write_accept = s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !s_axi_awready;
@@ -134,16 +144,32 @@
   assign cfg_k = register_bytes[15:0];
   assign cfg_threshold = register_bytes[31:16];
 
+  // Hold a clear of the counts for one AXI cycle
+  always_ff @(posedge axi_clk) begin
+    if (!axi_reset_n) begin
+      clear_pending <= 1'b0;
+    end else begin
+      clear_pending <= write_done && write_index == EVENTS_INDEX;
+    end
+  end
+
+  // Pass the clear at the first core edge after the handshake only
+  // clear_pending stays high across two core edges, but axi_enable is low only in the core cycle after an
+  // AXI edge, so the counts take the clear at the first of the two.
+  assign count_clear = clear_pending && !axi_enable;
+
   // Accept a read address, none while read data is pending
   assign read_accept = s_axi_arvalid && !s_axi_rvalid && !s_axi_arready;
   assign read_done = s_axi_arready && s_axi_arvalid;
 
   always_comb begin
     case (read_index)
-      K_INDEX: read_value = cfg_k;
-      THRESHOLD_INDEX: read_value = cfg_threshold;
-      STATUS_INDEX: read_value = {15'b0, clear_running};
-      default: read_value = 16'b0;
+      K_INDEX: read_value = {16'b0, cfg_k};
+      THRESHOLD_INDEX: read_value = {16'b0, cfg_threshold};
+      STATUS_INDEX: read_value = {31'b0, clear_running};
+      EVENTS_INDEX: read_value = event_count;
+      CORNERS_INDEX: read_value = corner_snapshot;
+      default: read_value = 32'b0;
     endcase
   end
 
@@ -172,11 +198,23 @@
   );
 
   always_ff @(posedge read_clk) begin
-    read_word <= axi_reset_n ? read_value : 16'b0;
+    read_word <= axi_reset_n ? read_value : 32'b0;
+  end
+
+  // Take the corner count with every EVENTS read
+  clock_gate u_snapshot_gate (
+    .clk         (axi_clk),
+    .enable      ((read_done && read_index == EVENTS_INDEX) || !axi_reset_n),
+    .test_enable (test_mode),
+    .gated_clk   (snapshot_clk)
+  );
+
+  always_ff @(posedge snapshot_clk) begin
+    corner_snapshot <= axi_reset_n ? corner_count : 32'b0;
   end
 
-  // Tie the upper data bits and the low response bit
-  assign s_axi_rdata = {16'b0, read_word};
+  // Tie the low response bit
+  assign s_axi_rdata = read_word;
   assign s_axi_rresp = {read_error, 1'b0};
 
 endmodule
diff -ruN a/rtl/top/corner_detector.sv b/rtl/top/corner_detector.sv
--- a/rtl/top/corner_detector.sv	2026-12-23 23:55:50.062844649 +0000
+++ b/rtl/top/corner_detector.sv	2026-12-23 23:55:50.073047867 +0000
@@ -73,6 +73,9 @@
   logic [63:0]      merge_data;
   logic [15:0]      cfg_k;
   logic [15:0]      cfg_threshold;
+  logic [31:0]      event_count;
+  logic [31:0]      corner_count;
+  logic             count_clear;
   logic [3:0]       unused_scan_in;
 
   // Synchronize the core reset
@@ -281,6 +284,19 @@
     .score_ready (score_ready)
   );
 
+  // Count delivered words and corners
+  event_counter u_counter (
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .test_mode    (test_mode),
+    .score_valid  (score_valid),
+    .score_ready  (score_ready),
+    .corner       (score_data[40]),
+    .count_clear  (count_clear),
+    .event_count  (event_count),
+    .corner_count (corner_count)
+  );
+
   // Serve the registers, make the AXI clock
   control_regs u_control (
     .clk           (clk),
@@ -305,8 +321,11 @@
     .s_axi_rvalid  (s_axi_rvalid),
     .s_axi_rready  (s_axi_rready),
     .clear_running (clear_running),
+    .event_count   (event_count),
+    .corner_count  (corner_count),
     .cfg_k         (cfg_k),
-    .cfg_threshold (cfg_threshold)
+    .cfg_threshold (cfg_threshold),
+    .count_clear   (count_clear)
   );
 
   // Tie off the top chains, stitched in layout
diff -ruN a/rtl/top/event_counter.sv b/rtl/top/event_counter.sv
--- a/rtl/top/event_counter.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/top/event_counter.sv	2026-12-23 23:55:50.222007738 +0000
@@ -0,0 +1,77 @@
+// Event and corner counts
+
+module event_counter (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_mode,
+  input  logic        score_valid,
+  input  logic        score_ready,
+  input  logic        corner,
+  input  logic        count_clear,
+  output logic [31:0] event_count,
+  output logic [31:0] corner_count
+);
+
+  logic event_delivered;
+  logic corner_delivered;
+  logic event_clk;
+  logic corner_clk;
+
+  // Step a count by one, each byte's carry looked ahead from the lower bytes
+  // A plain 32-bit increment ripples through every bit and missed the core clock by 1.3 ns after layout.
+  function automatic logic [31:0] step(input logic [31:0] count);
+    logic [3:0] full;
+    logic [3:0] carry;
+    for (int index = 0; index < 4; index++) begin
+      full[index] = &count[8*index +: 8];
+    end
+    carry[0] = 1'b1;
+    for (int index = 1; index < 4; index++) begin
+      carry[index] = carry[index - 1] && full[index - 1];
+    end
+    for (int index = 0; index < 4; index++) begin
+      step[8*index +: 8] = count[8*index +: 8] + {7'b0, carry[index]};
+    end
+  endfunction
+
+  // Find deliveries at the south pins
+  assign event_delivered = score_valid && score_ready;
+  assign corner_delivered = event_delivered && corner;
+
+  // Count every delivered word
+  clock_gate u_event_gate (
+    .clk         (clk),
+    .enable      (event_delivered || count_clear || !rst_n),
+    .test_enable (test_mode),
+    .gated_clk   (event_clk)
+  );
+
+  always_ff @(posedge event_clk) begin
+    if (!rst_n) begin
+      event_count <= 32'b0;
+    end else if (count_clear) begin
+      event_count <= {31'b0, event_delivered};
+    end else begin
+      event_count <= step(event_count);
+    end
+  end
+
+  // Count delivered corner words
+  clock_gate u_corner_gate (
+    .clk         (clk),
+    .enable      (corner_delivered || count_clear || !rst_n),
+    .test_enable (test_mode),
+    .gated_clk   (corner_clk)
+  );
+
+  always_ff @(posedge corner_clk) begin
+    if (!rst_n) begin
+      corner_count <= 32'b0;
+    end else if (count_clear) begin
+      corner_count <= {31'b0, corner_delivered};
+    end else begin
+      corner_count <= step(corner_count);
+    end
+  end
+
+endmodule
