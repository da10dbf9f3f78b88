// Dispatch mutant bench

module dispatch_bench (
  input        rst_n,
  input        entry_valid,
  input [39:0] entry_event,
  input [1:0]  entry_owner,
  input [2:0]  entry_column,
  input        entry_evict_valid,
  input [9:0]  entry_evict,
  input        order_full,
  input [3:0]  msg_ready,
  output       trigger
);

  reg clk = 1'b0;

  // Toggle the core clock every solver step
  always @($global_clock)
    clk <= !clk;

  miter u_miter (
    .in_clk               (clk),
    .in_rst_n             (rst_n),
    .in_test_mode         (1'b0),
    .in_entry_valid       (entry_valid),
    .in_entry_event       (entry_event),
    .in_entry_owner       (entry_owner),
    .in_entry_column      (entry_column),
    .in_entry_evict_valid (entry_evict_valid),
    .in_entry_evict       (entry_evict),
    .in_order_full        (order_full),
    .in_msg_ready         (msg_ready),
    .trigger              (trigger)
  );

endmodule
