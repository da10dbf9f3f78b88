diff -ruN a/rtl/strip/corner_strip.sv b/rtl/strip/corner_strip.sv
--- a/rtl/strip/corner_strip.sv
+++ b/rtl/strip/corner_strip.sv
@@ -31,11 +31,23 @@
 );
 
   strip_message_t                           msg;
-  logic                                     head_valid;
-  strip_message_t                           head;
-  logic [BANKS-1:0]                         head_clear_banks;
-  logic [BANKS-1:0]                         head_set_banks;
-  logic                                     head_take;
+  logic [X_BITS-1:0]                        head_set_x;
+  logic [Y_BITS-1:0]                        head_set_y;
+  logic                                     head_clear_valid;
+  logic [X_BITS-1:0]                        head_clear_x;
+  logic [Y_BITS-1:0]                        head_clear_y;
+  logic [EVENT_BITS-1:0]                    head_event;
+  logic                                     offer_valid;
+  logic                                     offer_job;
+  logic                                     offer_clear_valid;
+  logic [X_BITS-1:0]                        offer_clear_x;
+  logic [Y_BITS-1:0]                        offer_clear_y;
+  logic                                     offer_set_valid;
+  logic [X_BITS-1:0]                        offer_set_x;
+  logic [Y_BITS-1:0]                        offer_set_y;
+  logic [BANKS-1:0]                         offer_clear_banks;
+  logic [BANKS-1:0]                         offer_set_banks;
+  logic                                     offer_take;
   logic                                     window_free;
   logic                                     read_start;
   logic [BANKS-1:0][ADDRESS_BITS-1:0]       read_word;
@@ -72,45 +84,60 @@
   assign msg.set_y       = msg_set_y;
   assign msg.event_data  = msg_event;
 
-  // Queue messages in arrival order
+  // Queue jobs and halo updates, and offer one of them each cycle
   strip_queue u_queue (
-    .clk              (clk),
-    .rst_n            (rst_n),
-    .test_mode        (test_mode),
-    .clear_done       (clear_done),
-    .msg_valid        (msg_valid),
-    .msg_ready        (msg_ready),
-    .msg              (msg),
-    .head_valid       (head_valid),
-    .head             (head),
-    .head_clear_banks (head_clear_banks),
-    .head_set_banks   (head_set_banks),
-    .head_take        (head_take)
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .test_mode         (test_mode),
+    .clear_done        (clear_done),
+    .msg_valid         (msg_valid),
+    .msg_ready         (msg_ready),
+    .msg               (msg),
+    .window_free       (window_free),
+    .head_set_x        (head_set_x),
+    .head_set_y        (head_set_y),
+    .head_clear_valid  (head_clear_valid),
+    .head_clear_x      (head_clear_x),
+    .head_clear_y      (head_clear_y),
+    .head_event        (head_event),
+    .offer_valid       (offer_valid),
+    .offer_job         (offer_job),
+    .offer_clear_valid (offer_clear_valid),
+    .offer_clear_x     (offer_clear_x),
+    .offer_clear_y     (offer_clear_y),
+    .offer_set_valid   (offer_set_valid),
+    .offer_set_x       (offer_set_x),
+    .offer_set_y       (offer_set_y),
+    .offer_clear_banks (offer_clear_banks),
+    .offer_set_banks   (offer_set_banks),
+    .offer_take        (offer_take)
   );
 
   // Keep the surface and schedule its banks
   surface_store u_surface (
-    .clk              (clk),
-    .rst_n            (rst_n),
-    .test_mode        (test_mode),
-    .head_valid       (head_valid),
-    .head_job         (head.job),
-    .head_clear_valid (head.clear_valid),
-    .head_clear_x     (head.clear_x),
-    .head_clear_y     (head.clear_y),
-    .head_set_valid   (head.set_valid),
-    .head_set_x       (head.set_x),
-    .head_set_y       (head.set_y),
-    .head_clear_banks (head_clear_banks),
-    .head_set_banks   (head_set_banks),
-    .head_take        (head_take),
-    .window_free      (window_free),
-    .read_start       (read_start),
-    .read_word        (read_word),
-    .tile             (tile),
-    .pending          (pending),
-    .pending_count    (pending_count),
-    .clear_done       (clear_done)
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .test_mode         (test_mode),
+    .offer_valid       (offer_valid),
+    .offer_job         (offer_job),
+    .offer_clear_valid (offer_clear_valid),
+    .offer_clear_x     (offer_clear_x),
+    .offer_clear_y     (offer_clear_y),
+    .offer_set_valid   (offer_set_valid),
+    .offer_set_x       (offer_set_x),
+    .offer_set_y       (offer_set_y),
+    .offer_clear_banks (offer_clear_banks),
+    .offer_set_banks   (offer_set_banks),
+    .offer_take        (offer_take),
+    .centre_x          (head_set_x),
+    .centre_y          (head_set_y),
+    .window_free       (window_free),
+    .read_start        (read_start),
+    .read_word         (read_word),
+    .tile              (tile),
+    .pending           (pending),
+    .pending_count     (pending_count),
+    .clear_done        (clear_done)
   );
 
   // Cut and merge each job's window
@@ -119,12 +146,12 @@
     .rst_n           (rst_n),
     .test_mode       (test_mode),
     .read_start      (read_start),
-    .centre_x        (head.set_x),
-    .centre_y        (head.set_y),
-    .job_event       (head.event_data),
-    .job_clear_valid (head.clear_valid),
-    .job_clear_x     (head.clear_x),
-    .job_clear_y     (head.clear_y),
+    .centre_x        (head_set_x),
+    .centre_y        (head_set_y),
+    .job_event       (head_event),
+    .job_clear_valid (head_clear_valid),
+    .job_clear_x     (head_clear_x),
+    .job_clear_y     (head_clear_y),
     .read_word       (read_word),
     .pending         (pending),
     .pending_count   (pending_count),
diff -ruN a/rtl/strip/corner_strip_pkg.sv b/rtl/strip/corner_strip_pkg.sv
--- a/rtl/strip/corner_strip_pkg.sv
+++ b/rtl/strip/corner_strip_pkg.sv
@@ -38,9 +38,19 @@
   localparam int Y_BITS = 9;
   localparam int EVENT_BITS = 40;
   localparam int RESULT_BITS = 57;
+
+  // Size the strip queue: jobs, and halo updates for each halo
+  // A neighbour's burst brings at most 8 updates to one halo. The ninth place keeps msg_ready high after them,
+  // since msg_ready cannot tell the next message's kind. The counts of jobs that reach a halo wrap at 16,
+  // above the 9 jobs that head and queue hold.
   localparam int QUEUE_DEPTH = 8;
   localparam int QUEUE_POINTER_BITS = 3;
   localparam int QUEUE_COUNT_BITS = 4;
+  localparam int HALO_COLUMNS = 4;
+  localparam int UPDATE_DEPTH = 9;
+  localparam int UPDATE_POINTER_BITS = 4;
+  localparam int UPDATE_COUNT_BITS = 4;
+  localparam int TOUCH_BITS = 4;
 
   /* verilator lint_on UNUSEDPARAM */
 
diff -ruN a/rtl/strip/patch_window.sv b/rtl/strip/patch_window.sv
--- a/rtl/strip/patch_window.sv
+++ b/rtl/strip/patch_window.sv
@@ -67,16 +67,17 @@
   // Admit one job at a time
   assign window_free = stage == '0 && (!win_valid || win_ready);
 
-  // Arm the checks at the first reset. From a random power-up they would judge states that no reset has
+  // Arm the checks at each reset. From a random power-up they would judge states that no reset has
   // cleared yet, as in the top's first edges, before its reset synchronizer holds the partitions in reset.
-  // Only the checks read this flag, so synthesis drops it with them.
+  // An edge in test mode disarms them until the next reset, since every gated register then takes scan
+  // data. Only the checks read this flag, so synthesis drops it with them.
   logic checks_armed = 1'b0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       checks_armed <= 1'b1;
     end else begin
-      checks_armed <= checks_armed;
+      checks_armed <= checks_armed && !test_mode;
     end
   end
 
@@ -87,8 +88,9 @@
     end else begin
       stage <= {stage[3:1], read_start};
 
-      // Skip the checks before the first reset, and while a four-state simulation reads the reset as unknown
-      if (rst_n && checks_armed) begin
+      // Skip the checks before the first reset, in test mode, and while a four-state simulation reads the reset
+      // as unknown
+      if (rst_n && checks_armed && !test_mode) begin
         // Check frozen-state invariants
         single_job_in_flight: assert (read_start -> stage == '0);
         snapshot_kept: assert (stage[4] -> !win_valid);
diff -ruN a/rtl/strip/strip_queue.sv b/rtl/strip/strip_queue.sv
--- a/rtl/strip/strip_queue.sv
+++ b/rtl/strip/strip_queue.sv
@@ -3,51 +3,135 @@
 module strip_queue
   import corner_strip_pkg::*;
 (
-  input  logic             clk,
-  input  logic             rst_n,
-  input  logic             test_mode,
-  input  logic             clear_done,
-  input  logic             msg_valid,
-  output logic             msg_ready,
-  input  strip_message_t   msg,
-  output logic             head_valid,
-  output strip_message_t   head,
-  output logic [BANKS-1:0] head_clear_banks,
-  output logic [BANKS-1:0] head_set_banks,
-  input  logic             head_take
+  input  logic                  clk,
+  input  logic                  rst_n,
+  input  logic                  test_mode,
+  input  logic                  clear_done,
+  input  logic                  msg_valid,
+  output logic                  msg_ready,
+  input  strip_message_t        msg,
+  input  logic                  window_free,
+  output logic [X_BITS-1:0]     head_set_x,
+  output logic [Y_BITS-1:0]     head_set_y,
+  output logic                  head_clear_valid,
+  output logic [X_BITS-1:0]     head_clear_x,
+  output logic [Y_BITS-1:0]     head_clear_y,
+  output logic [EVENT_BITS-1:0] head_event,
+  output logic                  offer_valid,
+  output logic                  offer_job,
+  output logic                  offer_clear_valid,
+  output logic [X_BITS-1:0]     offer_clear_x,
+  output logic [Y_BITS-1:0]     offer_clear_y,
+  output logic                  offer_set_valid,
+  output logic [X_BITS-1:0]     offer_set_x,
+  output logic [Y_BITS-1:0]     offer_set_y,
+  output logic [BANKS-1:0]      offer_clear_banks,
+  output logic [BANKS-1:0]      offer_set_banks,
+  input  logic                  offer_take
 );
 
+  typedef struct packed {
+    logic              job;
+    logic              clear_valid;
+    logic [X_BITS-1:0] clear_x;
+    logic [Y_BITS-1:0] clear_y;
+    logic              set_valid;
+    logic [X_BITS-1:0] set_x;
+    logic [Y_BITS-1:0] set_y;
+  } writes_t;
+
+  typedef struct packed {
+    logic                  clear_valid;
+    logic [1:0]            clear_column;
+    logic [Y_BITS-1:0]     clear_y;
+    logic                  set_valid;
+    logic [1:0]            set_column;
+    logic [Y_BITS-1:0]     set_y;
+    logic [TOUCH_BITS-1:0] jobs_before;
+  } update_t;
+
+  localparam int WEST = 0;
+  localparam int EAST = 1;
+  localparam int JOB_BITS = $bits(strip_message_t) - 1;
+
   function automatic logic [BANKS-1:0] bank_hot(input logic valid, input logic x_bit, input logic [1:0] y_bits);
     return valid ? BANKS'(1) << {y_bits[0], x_bit ^ y_bits[1]} : '0;
   endfunction
 
-  strip_message_t                stored [QUEUE_DEPTH];
+  // Find the halo columns that a job's window or own clear reaches
+  function automatic logic [1:0] touched(input logic [X_BITS-1:0] set_x, input logic clear_valid,
+                                         input logic [X_BITS-1:0] clear_x);
+    touched[WEST] = set_x < X_BITS'(HALO_COLUMNS + WINDOW_SIZE / 2)
+                 || (clear_valid && clear_x < X_BITS'(HALO_COLUMNS));
+    touched[EAST] = set_x >= X_BITS'(LOCAL_COLUMNS - HALO_COLUMNS - WINDOW_SIZE / 2)
+                 || (clear_valid && clear_x >= X_BITS'(LOCAL_COLUMNS - HALO_COLUMNS));
+  endfunction
+
+  // Place an update's column in its halo
+  function automatic logic [X_BITS-1:0] halo_column(input int side, input logic [1:0] column);
+    return side == EAST ? X_BITS'(LOCAL_COLUMNS - HALO_COLUMNS) + X_BITS'(column) : X_BITS'(column);
+  endfunction
+
+  logic [JOB_BITS-1:0]           stored_jobs [QUEUE_DEPTH];
   logic [QUEUE_POINTER_BITS-1:0] read_pointer;
   logic [QUEUE_POINTER_BITS-1:0] write_pointer;
   logic [QUEUE_COUNT_BITS-1:0]   count;
+  logic [QUEUE_COUNT_BITS-1:0]   count_next;
 
+  logic                          head_valid;
   logic                          accept;
+  logic                          accept_job;
+  logic                          accept_update;
+  logic                          update_side;
+  logic [1:0]                    arriving_touch;
+  logic [1:0]                    head_touch;
   logic                          queue_empty;
+  logic                          head_take;
   logic                          head_free;
   logic                          load_from_queue;
   logic                          load_from_port;
   logic                          push;
-  logic [QUEUE_COUNT_BITS-1:0]   count_next;
+  logic                          head_waits;
+  logic                          job_ready;
+  logic [1:0]                    update_ready;
+  logic [1:0]                    update_take;
+  logic [1:0]                    update_full;
+  logic [1:0]                    update_room;
+  logic                          east_first;
+  logic                          take_east;
+  strip_message_t                head;
   strip_message_t                next_head;
+  writes_t                       head_writes;
+  writes_t                       update_writes [2];
+  writes_t                       offer_writes;
+  logic [BANKS-1:0]              update_clear_banks [2];
+  logic [BANKS-1:0]              update_set_banks [2];
+  logic [BANKS-1:0]              head_clear_banks;
+  logic [BANKS-1:0]              head_set_banks;
+  logic [TOUCH_BITS-1:0]         jobs_arrived [2];
+  logic [TOUCH_BITS-1:0]         jobs_read [2];
+
+  // Split arriving jobs from halo updates
+  assign accept         = msg_valid && msg_ready;
+  assign accept_job     = accept && msg.job;
+  assign accept_update  = accept && !msg.job;
+  assign update_side    = msg.set_valid ? msg.set_x[X_BITS-1] : msg.clear_x[X_BITS-1];
+  assign arriving_touch = touched(msg.set_x, msg.clear_valid, msg.clear_x);
+  assign head_touch     = touched(head.set_x, head.clear_valid, head.clear_x);
 
-  // Route messages to head or queue
-  assign accept          = msg_valid && msg_ready;
+  // Route jobs to head or queue
   assign queue_empty     = count == '0;
+  assign head_take       = offer_take && job_ready;
   assign head_free       = !head_valid || head_take;
   assign load_from_queue = head_free && !queue_empty;
-  assign load_from_port  = head_free && queue_empty && accept;
-  assign push            = accept && !load_from_port;
+  assign load_from_port  = head_free && queue_empty && accept_job;
+  assign push            = accept_job && !load_from_port;
   assign count_next      = count - QUEUE_COUNT_BITS'(load_from_queue) + QUEUE_COUNT_BITS'(push);
 
-  // Capture the head and its banks
+  // Capture the head job and its banks
   logic head_clock;
 
-  assign next_head = load_from_queue ? stored[read_pointer] : msg;
+  assign next_head = load_from_queue ? strip_message_t'({1'b1, stored_jobs[read_pointer]}) : msg;
 
   clock_gate u_head_gate (
     .clk         (clk),
@@ -62,10 +146,10 @@
     head_set_banks   <= bank_hot(next_head.set_valid, next_head.set_x[3], next_head.set_y[4:3]);
   end
 
-  // Store waiting messages
+  // Store waiting jobs without the job flag, the message's top bit
   for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
-    logic           entry_clock;
-    strip_message_t entry_message;
+    logic                entry_clock;
+    logic [JOB_BITS-1:0] entry_job;
 
     clock_gate u_entry_gate (
       .clk         (clk),
@@ -75,27 +159,155 @@
     );
 
     always_ff @(posedge entry_clock) begin
-      entry_message <= msg;
+      entry_job <= msg[JOB_BITS-1:0];
     end
 
-    assign stored[entry] = entry_message;
+    assign stored_jobs[entry] = entry_job;
   end
 
-  // Arm the checks at the first reset. From a random power-up they would judge states that no reset has
+  // Queue the updates of each halo apart, each tagged with the jobs ahead of it that reach that halo
+  // An update waits only for those jobs, and a job only for the updates ahead of it in a halo that it
+  // reaches. Other pairs write different pixels and see none of each other's, so their order is free.
+  for (genvar side = 0; side < 2; side++) begin : g_side
+    update_t                        stored [UPDATE_DEPTH];
+    update_t                        oldest;
+    logic [UPDATE_POINTER_BITS-1:0] update_read_pointer;
+    logic [UPDATE_POINTER_BITS-1:0] update_write_pointer;
+    logic [UPDATE_COUNT_BITS-1:0]   update_count;
+    logic [UPDATE_COUNT_BITS-1:0]   update_count_next;
+    logic                           update_push;
+    update_t                        arriving;
+
+    assign update_push = accept_update && update_side == 1'(side);
+
+    assign arriving.clear_valid  = msg.clear_valid;
+    assign arriving.clear_column = msg.clear_x[1:0];
+    assign arriving.clear_y      = msg.clear_y;
+    assign arriving.set_valid    = msg.set_valid;
+    assign arriving.set_column   = msg.set_x[1:0];
+    assign arriving.set_y        = msg.set_y;
+    assign arriving.jobs_before  = jobs_arrived[side];
+
+    for (genvar entry = 0; entry < UPDATE_DEPTH; entry++) begin : g_entry
+      logic    entry_clock;
+      update_t entry_update;
+
+      clock_gate u_entry_gate (
+        .clk         (clk),
+        .enable      (update_push && update_write_pointer == UPDATE_POINTER_BITS'(entry)),
+        .test_enable (test_mode),
+        .gated_clk   (entry_clock)
+      );
+
+      always_ff @(posedge entry_clock) begin
+        entry_update <= arriving;
+      end
+
+      assign stored[entry] = entry_update;
+    end
+
+    // Offer the oldest update once every job ahead of it that reaches its halo has read
+    assign oldest             = stored[update_read_pointer];
+    assign update_ready[side] = update_count != '0 && oldest.jobs_before == jobs_read[side];
+    assign update_full[side]  = update_count_next == UPDATE_COUNT_BITS'(UPDATE_DEPTH);
+    assign update_room[side]  = update_count != UPDATE_COUNT_BITS'(UPDATE_DEPTH);
+    assign update_count_next  = update_count - UPDATE_COUNT_BITS'(update_take[side])
+                              + UPDATE_COUNT_BITS'(update_push);
+
+    assign update_writes[side] = '{
+      job:         1'b0,
+      clear_valid: oldest.clear_valid,
+      clear_x:     halo_column(side, oldest.clear_column),
+      clear_y:     oldest.clear_y,
+      set_valid:   oldest.set_valid,
+      set_x:       halo_column(side, oldest.set_column),
+      set_y:       oldest.set_y
+    };
+    assign update_clear_banks[side] = bank_hot(oldest.clear_valid, update_writes[side].clear_x[3],
+                                               oldest.clear_y[4:3]);
+    assign update_set_banks[side]   = bank_hot(oldest.set_valid, update_writes[side].set_x[3], oldest.set_y[4:3]);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        update_read_pointer  <= '0;
+        update_write_pointer <= '0;
+        update_count         <= '0;
+        jobs_arrived[side]   <= '0;
+        jobs_read[side]      <= '0;
+      end else begin
+        if (update_take[side]) begin
+          update_read_pointer <= update_read_pointer == UPDATE_POINTER_BITS'(UPDATE_DEPTH - 1)
+                               ? '0 : update_read_pointer + 1'b1;
+        end
+        if (update_push) begin
+          update_write_pointer <= update_write_pointer == UPDATE_POINTER_BITS'(UPDATE_DEPTH - 1)
+                                ? '0 : update_write_pointer + 1'b1;
+        end
+        update_count       <= update_count_next;
+        jobs_arrived[side] <= jobs_arrived[side] + TOUCH_BITS'(accept_job && arriving_touch[side]);
+        jobs_read[side]    <= jobs_read[side] + TOUCH_BITS'(head_take && head_touch[side]);
+      end
+    end
+  end
+
+  // Offer the head job when the window stage is free and no update ahead of it in its halos waits, else
+  // an update, first from the halo that the head job reaches
+  assign head_waits = (head_touch[WEST] && update_ready[WEST]) || (head_touch[EAST] && update_ready[EAST]);
+  assign job_ready  = head_valid && window_free && !head_waits;
+  assign east_first = head_valid && head_touch[EAST];
+  assign take_east  = update_ready[EAST] && (east_first || !update_ready[WEST]);
+
+  assign update_take[WEST] = offer_take && !job_ready && !take_east;
+  assign update_take[EAST] = offer_take && !job_ready && take_east;
+
+  assign head_writes = '{
+    job:         1'b1,
+    clear_valid: head.clear_valid,
+    clear_x:     head.clear_x,
+    clear_y:     head.clear_y,
+    set_valid:   head.set_valid,
+    set_x:       head.set_x,
+    set_y:       head.set_y
+  };
+
+  assign offer_valid       = job_ready || update_ready[WEST] || update_ready[EAST];
+  assign offer_writes      = job_ready ? head_writes : update_writes[take_east ? EAST : WEST];
+  assign offer_clear_banks = job_ready ? head_clear_banks : update_clear_banks[take_east ? EAST : WEST];
+  assign offer_set_banks   = job_ready ? head_set_banks : update_set_banks[take_east ? EAST : WEST];
+
+  assign offer_job         = offer_writes.job;
+  assign offer_clear_valid = offer_writes.clear_valid;
+  assign offer_clear_x     = offer_writes.clear_x;
+  assign offer_clear_y     = offer_writes.clear_y;
+  assign offer_set_valid   = offer_writes.set_valid;
+  assign offer_set_x       = offer_writes.set_x;
+  assign offer_set_y       = offer_writes.set_y;
+
+  // Hand the head job to the window
+  assign head_set_x       = head.set_x;
+  assign head_set_y       = head.set_y;
+  assign head_clear_valid = head.clear_valid;
+  assign head_clear_x     = head.clear_x;
+  assign head_clear_y     = head.clear_y;
+  assign head_event       = head.event_data;
+
+  // Arm the checks at each reset. From a random power-up they would judge states that no reset has
   // cleared yet, as in the top's first edges, before its reset synchronizer holds the partitions in reset.
-  // Only the checks read this flag, so synthesis drops it with them.
+  // An edge in test mode disarms them until the next reset, since every gated register then takes scan
+  // data. Only the checks read this flag, so synthesis drops it with them.
   logic checks_armed = 1'b0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       checks_armed <= 1'b1;
     end else begin
-      checks_armed <= checks_armed;
+      checks_armed <= checks_armed && !test_mode;
     end
   end
 
   // Track occupancy and ready
-  // msg_ready promises a place at the next edge, so it counts the message taken at this one.
+  // msg_ready promises a place at the next edge, so it counts the message taken at this one. Without the
+  // message's kind it needs a place in every queue.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       head_valid    <= 1'b0;
@@ -108,13 +320,22 @@
       read_pointer  <= read_pointer + QUEUE_POINTER_BITS'(load_from_queue);
       write_pointer <= write_pointer + QUEUE_POINTER_BITS'(push);
       count         <= count_next;
-      msg_ready     <= clear_done && count_next != QUEUE_COUNT_BITS'(QUEUE_DEPTH);
+      msg_ready     <= clear_done && count_next != QUEUE_COUNT_BITS'(QUEUE_DEPTH) && update_full == 2'b00;
 
-      // Skip the checks before the first reset, and while a four-state simulation reads the reset as unknown
-      if (rst_n && checks_armed) begin
+      // Skip the checks before the first reset, in test mode, and while a four-state simulation reads the reset
+      // as unknown
+      if (rst_n && checks_armed && !test_mode) begin
         // Check flow invariants
         queue_room_for_push: assert (push -> count != QUEUE_COUNT_BITS'(QUEUE_DEPTH) || load_from_queue);
+        update_room_for_push: assert (accept_update -> &update_room);
+        update_writes_pixel: assert (accept_update -> msg.clear_valid || msg.set_valid);
+        update_in_halo_clear: assert (accept_update && msg.clear_valid
+          -> msg.clear_x == halo_column(int'(update_side), msg.clear_x[1:0]));
+        update_in_halo_set: assert (accept_update && msg.set_valid
+          -> msg.set_x == halo_column(int'(update_side), msg.set_x[1:0]));
         head_taken_when_valid: assert (head_take -> head_valid);
+        head_holds_job: assert (head_valid -> head.job);
+        one_take_an_edge: assert (!(head_take && |update_take) && !(&update_take));
         queue_within_depth: assert (count <= QUEUE_COUNT_BITS'(QUEUE_DEPTH));
         no_message_before_clear: assert (msg_ready -> clear_done);
       end
diff -ruN a/rtl/strip/surface_store.sv b/rtl/strip/surface_store.sv
--- a/rtl/strip/surface_store.sv
+++ b/rtl/strip/surface_store.sv
@@ -6,17 +6,19 @@
   input  logic                                     clk,
   input  logic                                     rst_n,
   input  logic                                     test_mode,
-  input  logic                                     head_valid,
-  input  logic                                     head_job,
-  input  logic                                     head_clear_valid,
-  input  logic [X_BITS-1:0]                        head_clear_x,
-  input  logic [Y_BITS-1:0]                        head_clear_y,
-  input  logic                                     head_set_valid,
-  input  logic [X_BITS-1:0]                        head_set_x,
-  input  logic [Y_BITS-1:0]                        head_set_y,
-  input  logic [BANKS-1:0]                         head_clear_banks,
-  input  logic [BANKS-1:0]                         head_set_banks,
-  output logic                                     head_take,
+  input  logic                                     offer_valid,
+  input  logic                                     offer_job,
+  input  logic                                     offer_clear_valid,
+  input  logic [X_BITS-1:0]                        offer_clear_x,
+  input  logic [Y_BITS-1:0]                        offer_clear_y,
+  input  logic                                     offer_set_valid,
+  input  logic [X_BITS-1:0]                        offer_set_x,
+  input  logic [Y_BITS-1:0]                        offer_set_y,
+  input  logic [BANKS-1:0]                         offer_clear_banks,
+  input  logic [BANKS-1:0]                         offer_set_banks,
+  output logic                                     offer_take,
+  input  logic [X_BITS-1:0]                        centre_x,
+  input  logic [Y_BITS-1:0]                        centre_y,
   input  logic                                     window_free,
   output logic                                     read_start,
   output logic [BANKS-1:0][ADDRESS_BITS-1:0]       read_word,
@@ -66,22 +68,22 @@
     end
   end
 
-  // Map the head's clear and set to bank writes
-  assign clear_write.word  = pair_word(head_clear_y[8:4], head_clear_x[7:4]);
-  assign clear_write.pixel = {head_clear_y[2:0], head_clear_x[2:0]};
+  // Map the offered clear and set to bank writes
+  assign clear_write.word  = pair_word(offer_clear_y[8:4], offer_clear_x[7:4]);
+  assign clear_write.pixel = {offer_clear_y[2:0], offer_clear_x[2:0]};
   assign clear_write.value = 1'b0;
 
-  assign set_write.word  = pair_word(head_set_y[8:4], head_set_x[7:4]);
-  assign set_write.pixel = {head_set_y[2:0], head_set_x[2:0]};
+  assign set_write.word  = pair_word(offer_set_y[8:4], offer_set_x[7:4]);
+  assign set_write.pixel = {offer_set_y[2:0], offer_set_x[2:0]};
   assign set_write.value = 1'b1;
 
-  // Address the 2 x 2 tiles around the job's centre
+  // Address the 2 x 2 tiles around the head job's centre
   // Rows above 0 wrap the odd row pair to 31 and rows below 479 give row pair 30, both unused words
   // that stay 0; the window masks those rows anyway.
-  assign even_row_pair    = 5'((head_set_y + Y_BITS'(4)) >> 4);
-  assign odd_row_pair     = 5'((head_set_y - Y_BITS'(4)) >> 4);
-  assign even_column_pair = 4'((head_set_x + X_BITS'(4)) >> 4);
-  assign odd_column_pair  = 4'((head_set_x - X_BITS'(4)) >> 4);
+  assign even_row_pair    = 5'((centre_y + Y_BITS'(4)) >> 4);
+  assign odd_row_pair     = 5'((centre_y - Y_BITS'(4)) >> 4);
+  assign even_column_pair = 4'((centre_x + X_BITS'(4)) >> 4);
+  assign odd_column_pair  = 4'((centre_x - X_BITS'(4)) >> 4);
 
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_word
     logic [4:0] row_pair;
@@ -92,20 +94,21 @@
     assign read_word[bank] = pair_word(row_pair, column_pair);
   end
 
-  // Take the head when it fits
-  assign head_take  = clear_done && head_valid && &room && (window_free || !head_job);
-  assign read_start = head_take && head_job;
+  // Take the offered message when it fits
+  assign offer_take = clear_done && offer_valid && &room && (window_free || !offer_job);
+  assign read_start = offer_take && offer_job;
 
-  // Arm the checks at the first reset. From a random power-up they would judge states that no reset has
+  // Arm the checks at each reset. From a random power-up they would judge states that no reset has
   // cleared yet, as in the top's first edges, before its reset synchronizer holds the partitions in reset.
-  // Only the checks read this flag, so synthesis drops it with them.
+  // An edge in test mode disarms them until the next reset, since every gated register then takes scan
+  // data. Only the checks read this flag, so synthesis drops it with them.
   logic checks_armed = 1'b0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       checks_armed <= 1'b1;
     end else begin
-      checks_armed <= checks_armed;
+      checks_armed <= checks_armed && !test_mode;
     end
   end
 
@@ -116,20 +119,21 @@
     end else begin
       read_issued <= read_start;
 
-      // Skip the checks before the first reset, and while a four-state simulation reads the reset as unknown
-      if (rst_n && checks_armed) begin
+      // Skip the checks before the first reset, in test mode, and while a four-state simulation reads the reset
+      // as unknown
+      if (rst_n && checks_armed && !test_mode) begin
         // Check message geometry
-        job_carries_centre: assert (head_valid && head_job -> head_set_valid
-          && head_set_x >= X_BITS'(4) && head_set_x < X_BITS'(LOCAL_COLUMNS - 4));
-        clear_in_strip: assert (head_valid && head_clear_valid
-          -> head_clear_x < X_BITS'(LOCAL_COLUMNS) && head_clear_y < Y_BITS'(SENSOR_ROWS));
-        set_in_strip: assert (head_valid && head_set_valid
-          -> head_set_x < X_BITS'(LOCAL_COLUMNS) && head_set_y < Y_BITS'(SENSOR_ROWS));
-        clear_bank_matches: assert (head_valid -> head_clear_banks
-          == (head_clear_valid ? BANKS'(1) << {head_clear_y[3], head_clear_x[3] ^ head_clear_y[4]} : BANKS'(0)));
-        set_bank_matches: assert (head_valid -> head_set_banks
-          == (head_set_valid ? BANKS'(1) << {head_set_y[3], head_set_x[3] ^ head_set_y[4]} : BANKS'(0)));
-        read_waits_for_clear: assert (head_take -> clear_done);
+        job_carries_centre: assert (offer_valid && offer_job -> offer_set_valid
+          && offer_set_x >= X_BITS'(4) && offer_set_x < X_BITS'(LOCAL_COLUMNS - 4));
+        clear_in_strip: assert (offer_valid && offer_clear_valid
+          -> offer_clear_x < X_BITS'(LOCAL_COLUMNS) && offer_clear_y < Y_BITS'(SENSOR_ROWS));
+        set_in_strip: assert (offer_valid && offer_set_valid
+          -> offer_set_x < X_BITS'(LOCAL_COLUMNS) && offer_set_y < Y_BITS'(SENSOR_ROWS));
+        clear_bank_matches: assert (offer_valid -> offer_clear_banks == (offer_clear_valid
+          ? BANKS'(1) << {offer_clear_y[3], offer_clear_x[3] ^ offer_clear_y[4]} : BANKS'(0)));
+        set_bank_matches: assert (offer_valid -> offer_set_banks == (offer_set_valid
+          ? BANKS'(1) << {offer_set_y[3], offer_set_x[3] ^ offer_set_y[4]} : BANKS'(0)));
+        read_waits_for_clear: assert (offer_take -> clear_done);
       end
     end
   end
@@ -151,11 +155,11 @@
     logic [WORD_BITS-1:0]        ram_mask;
     logic [WORD_BITS-1:0]        ram_read_data;
 
-    // Count this bank's writes of the head
-    assign clear_here = head_clear_banks[bank];
-    assign set_here   = head_set_banks[bank];
+    // Count this bank's writes of the offered message
+    assign clear_here = offer_clear_banks[bank];
+    assign set_here   = offer_set_banks[bank];
     assign needed     = 2'(clear_here) + 2'(set_here);
-    assign pushes     = head_take ? needed : 2'd0;
+    assign pushes     = offer_take ? needed : 2'd0;
 
     // Check room before this edge's bank write
     assign room[bank] = 4'(count) + 4'(needed) <= 4'(WRITE_DEPTH);
@@ -170,8 +174,9 @@
       end else begin
         count <= base + WRITE_COUNT_BITS'(pushes);
 
-        // Skip the checks before the first reset, and while a four-state simulation reads the reset as unknown
-        if (rst_n && checks_armed) begin
+        // Skip the checks before the first reset, in test mode, and while a four-state simulation reads the
+        // reset as unknown
+        if (rst_n && checks_armed && !test_mode) begin
           // Check the bank's queue and schedule
           write_queue_within_depth: assert (count <= WRITE_COUNT_BITS'(WRITE_DEPTH));
           no_write_at_read: assert (read_start -> !ram_write);
diff -ruN a/rtl/top/control_regs.sv b/rtl/top/control_regs.sv
--- a/rtl/top/control_regs.sv
+++ b/rtl/top/control_regs.sv
@@ -113,20 +113,30 @@
     if (!axi_reset_n) begin
       s_axi_awready <= 1'b0;
       s_axi_wready <= 1'b0;
-      s_axi_bvalid <= 1'b0;
       write_error <= 1'b0;
     end else begin
       s_axi_awready <= write_accept;
       s_axi_wready <= write_accept;
       if (write_done) begin
-        s_axi_bvalid <= 1'b1;
         write_error <= !write_mapped;
-      end else if (s_axi_bready) begin
-        s_axi_bvalid <= 1'b0;
       end
     end
   end
 
+  // Clear the response valids from the pin as well, so that they are low from the pin's fall on. The
+  // synchronized reset still holds them through D, which makes the release synchronous to axi_clk.
+  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
+    if (!axi_rst_n) begin
+      s_axi_bvalid <= 1'b0;
+    end else if (!axi_reset_n) begin
+      s_axi_bvalid <= 1'b0;
+    end else if (write_done) begin
+      s_axi_bvalid <= 1'b1;
+    end else if (s_axi_bready) begin
+      s_axi_bvalid <= 1'b0;
+    end
+  end
+
   assign s_axi_bresp = {write_error, 1'b0};
 
   // Write K and THRESHOLD bytes, one clock gate each
@@ -203,19 +213,27 @@
   always_ff @(posedge axi_clk) begin
     if (!axi_reset_n) begin
       s_axi_arready <= 1'b0;
-      s_axi_rvalid <= 1'b0;
       read_error <= 1'b0;
     end else begin
       s_axi_arready <= read_accept;
       if (read_done) begin
-        s_axi_rvalid <= 1'b1;
         read_error <= !read_mapped;
-      end else if (s_axi_rready) begin
-        s_axi_rvalid <= 1'b0;
       end
     end
   end
 
+  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
+    if (!axi_rst_n) begin
+      s_axi_rvalid <= 1'b0;
+    end else if (!axi_reset_n) begin
+      s_axi_rvalid <= 1'b0;
+    end else if (read_done) begin
+      s_axi_rvalid <= 1'b1;
+    end else if (s_axi_rready) begin
+      s_axi_rvalid <= 1'b0;
+    end
+  end
+
   // Capture read data at the handshake edge, before a write of that edge lands
   clock_gate u_read_gate (
     .clk         (axi_clk),
diff -ruN a/rtl/top/corner_detector.sv b/rtl/top/corner_detector.sv
--- a/rtl/top/corner_detector.sv
+++ b/rtl/top/corner_detector.sv
@@ -2,7 +2,10 @@
 
 module corner_detector (
   input  logic         rst_n,
+  // The register reset clears the AXI response valids asynchronously and enters its synchronizer at D.
+  /* verilator lint_off SYNCASYNCNET */
   input  logic         axi_rst_n,
+  /* verilator lint_on SYNCASYNCNET */
   input  logic         test_mode,
   input  logic         scan_en,
   input  logic [19:0]  scan_in,
@@ -32,7 +35,8 @@
   input  logic [639:0] pixel_column
 );
 
-  // Registers at the chip ports reset through D and the others clear asynchronously, both from this net.
+  // The south port registers and the counts reset through D and the others clear asynchronously, both from
+  // this net. A word still offered at the south pins one edge after the clear is whole in its own register.
   /* verilator lint_off SYNCASYNCNET */
   logic             core_rst_n;
   /* verilator lint_on SYNCASYNCNET */
diff -ruN a/rtl/top/event_ingress.sv b/rtl/top/event_ingress.sv
--- a/rtl/top/event_ingress.sv
+++ b/rtl/top/event_ingress.sv
@@ -69,8 +69,15 @@
   // Grant one more only if the skid buffer can take it too
   assign credit = skid_free > {1'b0, in_flight};
 
-  always_ff @(posedge clk) begin
-    event_ready <= rst_n && surface_cleared && credit;
+  // Clear ready asynchronously, like the registers behind it
+  // Reset through D it would stay high for one edge after they are cleared, and the macro would complete a
+  // transfer that no register takes. The clear to the macro's pin is timed against its 1.5 ns setup.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_ready <= 1'b0;
+    end else begin
+      event_ready <= surface_cleared && credit;
+    end
   end
 
 endmodule
