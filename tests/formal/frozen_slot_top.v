// Frozen slot proof clock and reset

module frozen_slot_top (
  input        rst_n,
  input        head_valid,
  input [76:0] head,
  input [3:0]  head_clear_banks,
  input [3:0]  head_set_banks,
  input        win_ready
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

  frozen_slot_formal u_bench (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head             (head),
    .head_clear_banks (head_clear_banks),
    .head_set_banks   (head_set_banks),
    .win_ready        (win_ready)
  );

endmodule
