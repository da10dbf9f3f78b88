// Outer halo proof clock and reset

module halo_edge_top (
  input        rst_n,
  input        entry_valid,
  input [39:0] entry_event,
  input [1:0]  entry_owner,
  input [2:0]  entry_column,
  input        entry_evict_valid,
  input [9:0]  entry_evict,
  input        order_full,
  input [3:0]  msg_ready
);

  reg clk = 1'b0;
  reg started = 1'b0;

  // Toggle the core clock every solver step
  always @($global_clock) begin
    clk <= !clk;
    started <= started || clk;
  end

  // Hold reset through the first clock edge
  always @*
    if (!started)
      assume (!rst_n);

  event_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .entry_valid       (entry_valid),
    .entry_event       (entry_event),
    .entry_owner       (entry_owner),
    .entry_column      (entry_column),
    .entry_evict_valid (entry_evict_valid),
    .entry_evict       (entry_evict),
    .skid_free         (),
    .order_full        (order_full),
    .order_stage       (),
    .order_push        (),
    .order_strip       (),
    .msg_valid         (),
    .msg_ready         (msg_ready),
    .msg_job           (),
    .msg_clear_valid   (),
    .msg_clear_x       (),
    .msg_clear_y       (),
    .msg_set_valid     (),
    .msg_set_x         (),
    .msg_set_y         (),
    .msg_event         ()
  );

endmodule
