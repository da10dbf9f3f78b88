// Release 1.4.1 frozen slot proof clock and reset

module frozen_slot_1_4_1_top (
  input        rst_n,
  input        offer_valid,
  input [76:0] offer,
  input [3:0]  offer_clear_banks,
  input [3:0]  offer_set_banks,
  input [76:0] head,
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

  frozen_slot_1_4_1_formal u_bench (
    .clk               (clk),
    .rst_n             (rst_n),
    .offer_valid       (offer_valid),
    .offer             (offer),
    .offer_clear_banks (offer_clear_banks),
    .offer_set_banks   (offer_set_banks),
    .head              (head),
    .win_ready         (win_ready)
  );

endmodule
