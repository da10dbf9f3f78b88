// Surface store mutant bench

module store_bench (
  input        rst_n,
  input        head_valid,
  input [76:0] head,
  input [3:0]  head_clear_banks,
  input [3:0]  head_set_banks,
  input        win_ready,
  output       trigger
);

  reg clk = 1'b0;

  // Toggle the core clock every solver step
  always @($global_clock)
    clk <= !clk;

  // Leave the bank read data open: each bank's data is one free input that both sides read
  miter u_miter (
    .in_clk              (clk),
    .in_rst_n            (rst_n),
    .in_head_valid       (head_valid),
    .in_head             (head),
    .in_head_clear_banks (head_clear_banks),
    .in_head_set_banks   (head_set_banks),
    .in_win_ready        (win_ready),
    .trigger             (trigger)
  );

endmodule
