diff -ru a/rtl/top/control_regs.sv b/rtl/top/control_regs.sv
--- a/rtl/top/control_regs.sv	2026-12-24 23:23:41.092576327 +0000
+++ b/rtl/top/control_regs.sv	2026-12-24 23:28:06.564070505 +0000
@@ -27,6 +27,7 @@
   input  logic [31:0] corner_count,
   output logic [15:0] cfg_k,
   output logic [15:0] cfg_threshold,
+  output logic        corners_only,
   output logic        count_clear
 );
 
@@ -35,6 +36,7 @@
   localparam logic [5:0]  STATUS_INDEX = 6'h02;
   localparam logic [5:0]  EVENTS_INDEX = 6'h03;
   localparam logic [5:0]  CORNERS_INDEX = 6'h04;
+  localparam logic [5:0]  CTRL_INDEX = 6'h05;
   localparam logic [31:0] RESET_VALUE = {16'h0064, 16'h0A3D};
 
   logic        axi_enable;
@@ -54,6 +56,12 @@
   logic        read_error;
   logic [31:0] read_word;
   logic [3:0]  byte_write;
+  (* keep *) logic        control_write_index;
+  (* keep *) logic        control_read_index;
+  (* keep *) logic        control_select;
+  logic        control_write;
+  (* keep *) logic        control_read;
+  logic        control_clk;
   logic [31:0] register_bytes;
   logic        clear_pending;
   logic        snapshot_clk;
@@ -89,9 +97,13 @@
   assign write_index = s_axi_awaddr[7:2];
   assign read_index = s_axi_araddr[7:2];
   assign write_mapped = write_index == K_INDEX || write_index == THRESHOLD_INDEX || write_index == STATUS_INDEX
-    || write_index == EVENTS_INDEX || write_index == CORNERS_INDEX;
+    || write_index == EVENTS_INDEX || write_index == CORNERS_INDEX || control_write_index;
   assign read_mapped = read_index == K_INDEX || read_index == THRESHOLD_INDEX || read_index == STATUS_INDEX
-    || read_index == EVENTS_INDEX || read_index == CORNERS_INDEX;
+    || read_index == EVENTS_INDEX || read_index == CORNERS_INDEX || control_read_index;
+
+  // Decode CTRL apart, so that the change is made on spare cells beside the release 1.3 decode
+  assign control_write_index = write_index == CTRL_INDEX;
+  assign control_read_index = read_index == CTRL_INDEX;
 
   // Accept address and data together, none while a response is pending
   assign write_accept = s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !s_axi_awready;
@@ -144,6 +156,21 @@
   assign cfg_k = register_bytes[15:0];
   assign cfg_threshold = register_bytes[31:16];
 
+  // Write CTRL bit 0, reset through D at the edge of K and THRESHOLD
+  assign control_select = write_done && control_write_index;
+  assign control_write = control_select && s_axi_wstrb[0];
+
+  clock_gate u_control_gate (
+    .clk         (axi_clk),
+    .enable      (control_write || !axi_reset_n),
+    .test_enable (test_mode),
+    .gated_clk   (control_clk)
+  );
+
+  always_ff @(posedge control_clk) begin
+    corners_only <= axi_reset_n && s_axi_wdata[0];
+  end
+
   // Hold a clear of the counts for one AXI cycle
   always_ff @(posedge axi_clk) begin
     if (!axi_reset_n) begin
@@ -197,8 +224,11 @@
     .gated_clk   (read_clk)
   );
 
+  // Add CTRL to the read data apart from the release 1.3 multiplexer
+  assign control_read = axi_reset_n && control_read_index && corners_only;
+
   always_ff @(posedge read_clk) begin
-    read_word <= axi_reset_n ? read_value : 32'b0;
+    read_word <= (axi_reset_n ? read_value : 32'b0) | {31'b0, control_read};
   end
 
   // Take the corner count with every EVENTS read
diff -ru a/rtl/top/corner_detector.sv b/rtl/top/corner_detector.sv
--- a/rtl/top/corner_detector.sv	2026-12-24 23:23:41.092644635 +0000
+++ b/rtl/top/corner_detector.sv	2026-12-24 23:23:45.355338906 +0000
@@ -70,6 +70,7 @@
   logic [3:0]       clear_done;
   logic             egress_busy;
   logic             merge_valid;
+  logic             corners_only;
   logic [63:0]      merge_data;
   logic [15:0]      cfg_k;
   logic [15:0]      cfg_threshold;
@@ -273,24 +274,27 @@
   );
 
   event_egress u_egress (
-    .clk         (clk),
-    .rst_n       (core_rst_n),
-    .test_mode   (test_mode),
-    .merge_valid (merge_valid),
-    .merge_data  (merge_data),
-    .egress_busy (egress_busy),
-    .score_valid (score_valid),
-    .score_data  (score_data),
-    .score_ready (score_ready)
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .test_mode    (test_mode),
+    .merge_valid  (merge_valid),
+    .merge_data   (merge_data),
+    .corners_only (corners_only),
+    .egress_busy  (egress_busy),
+    .score_valid  (score_valid),
+    .score_data   (score_data),
+    .score_ready  (score_ready)
   );
 
-  // Count delivered words and corners
+  // Count delivered words and corners, or handed-over words and delivered corners
   event_counter u_counter (
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
     .score_valid  (score_valid),
     .score_ready  (score_ready),
+    .merge_valid  (merge_valid),
+    .corners_only (corners_only),
     .corner       (score_data[40]),
     .count_clear  (count_clear),
     .event_count  (event_count),
@@ -325,6 +329,7 @@
     .corner_count  (corner_count),
     .cfg_k         (cfg_k),
     .cfg_threshold (cfg_threshold),
+    .corners_only  (corners_only),
     .count_clear   (count_clear)
   );
 
diff -ru a/rtl/top/event_counter.sv b/rtl/top/event_counter.sv
--- a/rtl/top/event_counter.sv	2026-12-24 23:23:41.092695320 +0000
+++ b/rtl/top/event_counter.sv	2026-12-24 23:28:06.563429485 +0000
@@ -6,6 +6,8 @@
   input  logic        test_mode,
   input  logic        score_valid,
   input  logic        score_ready,
+  input  logic        merge_valid,
+  input  logic        corners_only,
   input  logic        corner,
   input  logic        count_clear,
   output logic [31:0] event_count,
@@ -13,6 +15,7 @@
 );
 
   logic event_delivered;
+  (* keep *) logic event_step;
   logic corner_delivered;
   logic event_clk;
   logic corner_clk;
@@ -38,10 +41,13 @@
   assign event_delivered = score_valid && score_ready;
   assign corner_delivered = event_delivered && corner;
 
+  // Step the event count at each hand-over to the egress instead while CORNERS_ONLY is set
+  assign event_step = corners_only ? merge_valid : event_delivered;
+
   // Count every delivered word
   clock_gate u_event_gate (
     .clk         (clk),
-    .enable      (event_delivered || count_clear || !rst_n),
+    .enable      (event_step || count_clear || !rst_n),
     .test_enable (test_mode),
     .gated_clk   (event_clk)
   );
@@ -50,7 +56,7 @@
     if (!rst_n) begin
       event_count <= 32'b0;
     end else if (count_clear) begin
-      event_count <= {31'b0, event_delivered};
+      event_count <= {31'b0, event_step};
     end else begin
       event_count <= step(event_count);
     end
diff -ru a/rtl/top/event_egress.sv b/rtl/top/event_egress.sv
--- a/rtl/top/event_egress.sv	2026-12-24 23:23:41.092892759 +0000
+++ b/rtl/top/event_egress.sv	2026-12-24 23:28:06.562819062 +0000
@@ -6,12 +6,15 @@
   input  logic        test_mode,
   input  logic        merge_valid,
   input  logic [63:0] merge_data,
+  input  logic        corners_only,
   output logic        egress_busy,
   output logic        score_valid,
   output logic [63:0] score_data,
   input  logic        score_ready
 );
 
+  (* keep *) logic        merge_drop;
+  (* keep *) logic        merge_pass;
   logic        output_free;
   logic        output_load;
   logic        output_clk;
@@ -20,9 +23,14 @@
   logic        spare_clk;
   logic [63:0] spare_data;
 
+  // Drop a word without the corner flag at the hand-over while CORNERS_ONLY is set
+  // Both terms are kept as nets, so that the change is made on spare cells beside the release 1.3 logic.
+  assign merge_drop = merge_valid && !merge_data[40] && corners_only;
+  assign merge_pass = merge_valid && !merge_drop;
+
   // Load the output register at the south pins
   assign output_free = !score_valid || score_ready;
-  assign output_load = output_free && (spare_valid || merge_valid);
+  assign output_load = output_free && (spare_valid || merge_pass);
 
   clock_gate u_output_gate (
     .clk         (clk),
@@ -45,13 +53,13 @@
     if (!rst_n) begin
       score_valid <= 1'b0;
     end else if (output_free) begin
-      score_valid <= spare_valid || merge_valid;
+      score_valid <= spare_valid || merge_pass;
     end
   end
 
   // Park a word that meets a stalled output
   // It keeps the merge's ready free of score_ready, which arrives late from the pins.
-  assign spare_load = merge_valid && !output_free;
+  assign spare_load = merge_pass && !output_free;
 
   clock_gate u_spare_gate (
     .clk         (clk),
@@ -69,7 +77,7 @@
       spare_valid <= 1'b0;
     end else if (output_free) begin
       spare_valid <= 1'b0;
-    end else if (merge_valid) begin
+    end else if (merge_pass) begin
       spare_valid <= 1'b1;
     end
   end
