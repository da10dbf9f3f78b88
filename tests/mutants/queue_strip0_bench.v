// Strip 0 queue mutant bench

module queue_strip0_bench (
  input        rst_n,
  input        clear_done,
  input        msg_valid,
  input [76:0] msg,
  input        window_free,
  input        offer_take,
  output       trigger
);

  reg clk = 1'b0;

  // Toggle the core clock every solver step
  always @($global_clock)
    clk <= !clk;

  // Send no update for the west halo, which dispatch never does (tests/mutants/halo_edge.sby)
  // strip_queue takes an update's halo from bit 7 of its set column (bit 56), or of its clear column (bit 74)
  // when it carries no set (bit 57 low), so only that bit is held.
  wire        update = msg_valid && !msg[76];
  wire [76:0] sent;

  assign sent[76:75] = msg[76:75];
  assign sent[74]    = update && !msg[57] ? 1'b1 : msg[74];
  assign sent[73:57] = msg[73:57];
  assign sent[56]    = update && msg[57] ? 1'b1 : msg[56];
  assign sent[55:0]  = msg[55:0];

  miter u_miter (
    .in_clk         (clk),
    .in_rst_n       (rst_n),
    .in_test_mode   (1'b0),
    .in_clear_done  (clear_done),
    .in_msg_valid   (msg_valid),
    .in_msg         (sent),
    .in_window_free (window_free),
    .in_offer_take  (offer_take),
    .trigger        (trigger)
  );

endmodule
