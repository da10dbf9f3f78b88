// Corner detector top level

module corner_detector (
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         axi_phase,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [63:0]  score_data,
  output logic         score_valid,
  input  logic         score_ready,
  input  logic         clk,
  input  logic [639:0] pixel_column
);

  // Registers at the chip ports reset through D and the others clear asynchronously, both from this net.
  /* verilator lint_off SYNCASYNCNET */
  logic             core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             event_valid;
  logic [39:0]      event_data;
  logic             event_ready;
  logic             captured_valid;
  logic [39:0]      captured_event;
  logic             clear_running;
  logic             slot_valid;
  logic             entry_valid;
  logic [39:0]      entry_event;
  logic [1:0]       entry_owner;
  logic [2:0]       entry_column;
  logic             entry_evict_valid;
  logic [9:0]       entry_evict;
  logic [3:0]       skid_free;
  logic             order_full;
  logic             order_stage;
  logic             order_push;
  logic [1:0]       order_strip;
  logic [3:0]       msg_valid;
  logic [3:0]       msg_ready;
  logic [3:0]       msg_job;
  logic [3:0]       msg_clear_valid;
  logic [3:0][7:0]  msg_clear_x;
  logic [3:0][8:0]  msg_clear_y;
  logic [3:0]       msg_set_valid;
  logic [3:0][7:0]  msg_set_x;
  logic [3:0][8:0]  msg_set_y;
  logic [3:0][39:0] msg_event;
  logic [3:0]       res_valid;
  logic [3:0]       res_ready;
  logic [3:0][56:0] res_data;
  logic [3:0]       clear_done;
  logic             egress_busy;
  logic             merge_valid;
  logic [63:0]      merge_data;
  logic [15:0]      cfg_k;
  logic [15:0]      cfg_threshold;
  logic [3:0]       unused_scan_in;

  // Synchronize the core reset
  reset_sync u_core_reset (
    .clk         (clk),
    .test_mode   (test_mode),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // Connect the readout macro
  event_readout u_readout (
    .clk          (clk),
    .pixel_column (pixel_column),
    .event_ready  (event_ready),
    .event_valid  (event_valid),
    .event_data   (event_data)
  );

  // Carry events from the macro to dispatch
  event_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .event_valid    (event_valid),
    .event_data     (event_data),
    .event_ready    (event_ready),
    .clear_done     (clear_done),
    .clear_running  (clear_running),
    .slot_valid     (slot_valid),
    .entry_valid    (entry_valid),
    .skid_free      (skid_free),
    .captured_valid (captured_valid),
    .captured_event (captured_event)
  );

  region_store u_region_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .captured_valid    (captured_valid),
    .captured_event    (captured_event),
    .slot_valid        (slot_valid),
    .entry_valid       (entry_valid),
    .entry_event       (entry_event),
    .entry_owner       (entry_owner),
    .entry_column      (entry_column),
    .entry_evict_valid (entry_evict_valid),
    .entry_evict       (entry_evict)
  );

  event_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .entry_valid       (entry_valid),
    .entry_event       (entry_event),
    .entry_owner       (entry_owner),
    .entry_column      (entry_column),
    .entry_evict_valid (entry_evict_valid),
    .entry_evict       (entry_evict),
    .skid_free         (skid_free),
    .order_full        (order_full),
    .order_stage       (order_stage),
    .order_push        (order_push),
    .order_strip       (order_strip),
    .msg_valid         (msg_valid),
    .msg_ready         (msg_ready),
    .msg_job           (msg_job),
    .msg_clear_valid   (msg_clear_valid),
    .msg_clear_x       (msg_clear_x),
    .msg_clear_y       (msg_clear_y),
    .msg_set_valid     (msg_set_valid),
    .msg_set_x         (msg_set_x),
    .msg_set_y         (msg_set_y),
    .msg_event         (msg_event)
  );

  // Connect the strips, west to east
  corner_strip u_strip0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .msg_valid       (msg_valid[0]),
    .msg_ready       (msg_ready[0]),
    .msg_job         (msg_job[0]),
    .msg_clear_valid (msg_clear_valid[0]),
    .msg_clear_x     (msg_clear_x[0]),
    .msg_clear_y     (msg_clear_y[0]),
    .msg_set_valid   (msg_set_valid[0]),
    .msg_set_x       (msg_set_x[0]),
    .msg_set_y       (msg_set_y[0]),
    .msg_event       (msg_event[0]),
    .cfg_k           (cfg_k),
    .cfg_threshold   (cfg_threshold),
    .res_valid       (res_valid[0]),
    .res_ready       (res_ready[0]),
    .res_data        (res_data[0]),
    .clear_done      (clear_done[0])
  );

  corner_strip u_strip1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .msg_valid       (msg_valid[1]),
    .msg_ready       (msg_ready[1]),
    .msg_job         (msg_job[1]),
    .msg_clear_valid (msg_clear_valid[1]),
    .msg_clear_x     (msg_clear_x[1]),
    .msg_clear_y     (msg_clear_y[1]),
    .msg_set_valid   (msg_set_valid[1]),
    .msg_set_x       (msg_set_x[1]),
    .msg_set_y       (msg_set_y[1]),
    .msg_event       (msg_event[1]),
    .cfg_k           (cfg_k),
    .cfg_threshold   (cfg_threshold),
    .res_valid       (res_valid[1]),
    .res_ready       (res_ready[1]),
    .res_data        (res_data[1]),
    .clear_done      (clear_done[1])
  );

  corner_strip u_strip2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .msg_valid       (msg_valid[2]),
    .msg_ready       (msg_ready[2]),
    .msg_job         (msg_job[2]),
    .msg_clear_valid (msg_clear_valid[2]),
    .msg_clear_x     (msg_clear_x[2]),
    .msg_clear_y     (msg_clear_y[2]),
    .msg_set_valid   (msg_set_valid[2]),
    .msg_set_x       (msg_set_x[2]),
    .msg_set_y       (msg_set_y[2]),
    .msg_event       (msg_event[2]),
    .cfg_k           (cfg_k),
    .cfg_threshold   (cfg_threshold),
    .res_valid       (res_valid[2]),
    .res_ready       (res_ready[2]),
    .res_data        (res_data[2]),
    .clear_done      (clear_done[2])
  );

  corner_strip u_strip3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .msg_valid       (msg_valid[3]),
    .msg_ready       (msg_ready[3]),
    .msg_job         (msg_job[3]),
    .msg_clear_valid (msg_clear_valid[3]),
    .msg_clear_x     (msg_clear_x[3]),
    .msg_clear_y     (msg_clear_y[3]),
    .msg_set_valid   (msg_set_valid[3]),
    .msg_set_x       (msg_set_x[3]),
    .msg_set_y       (msg_set_y[3]),
    .msg_event       (msg_event[3]),
    .cfg_k           (cfg_k),
    .cfg_threshold   (cfg_threshold),
    .res_valid       (res_valid[3]),
    .res_ready       (res_ready[3]),
    .res_data        (res_data[3]),
    .clear_done      (clear_done[3])
  );

  // Merge results in order
  result_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .order_stage (order_stage),
    .order_push  (order_push),
    .order_strip (order_strip),
    .order_full  (order_full),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .egress_busy (egress_busy),
    .merge_valid (merge_valid),
    .merge_data  (merge_data)
  );

  event_egress u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .egress_busy (egress_busy),
    .score_valid (score_valid),
    .score_data  (score_data),
    .score_ready (score_ready)
  );

  // Serve the registers, make the AXI clock
  control_regs u_control (
    .clk           (clk),
    .axi_phase     (axi_phase),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .clear_running (clear_running),
    .cfg_k         (cfg_k),
    .cfg_threshold (cfg_threshold)
  );

  // Tie off the top chains, stitched in layout
  assign unused_scan_in = scan_in[19:16];
  assign scan_out[19:16] = 4'b0;

endmodule
