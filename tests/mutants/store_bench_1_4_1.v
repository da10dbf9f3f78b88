// Release 1.4.1 surface store mutant bench

module store_bench_1_4_1 (
  input        rst_n,
  input        offer_valid,
  input [76:0] offer,
  input [3:0]  offer_clear_banks,
  input [3:0]  offer_set_banks,
  input [76:0] head,
  input        win_ready,
  output       trigger
);

  reg clk = 1'b0;

  // Toggle the core clock every solver step
  always @($global_clock)
    clk <= !clk;

  // Leave the bank read data open: each bank's data is one free input that both sides read
  miter u_miter (
    .in_clk               (clk),
    .in_rst_n             (rst_n),
    .in_offer_valid       (offer_valid),
    .in_offer             (offer),
    .in_offer_clear_banks (offer_clear_banks),
    .in_offer_set_banks   (offer_set_banks),
    .in_head              (head),
    .in_win_ready         (win_ready),
    .trigger              (trigger)
  );

endmodule
