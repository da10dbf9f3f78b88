// Outer halo update check

module halo_edge_check (
  input logic            clk,
  input logic [3:0]      msg_valid,
  input logic [3:0]      msg_job,
  input logic [3:0]      msg_set_valid,
  input logic [3:0][7:0] msg_set_x,
  input logic [3:0][7:0] msg_clear_x
);

  // Name the halo of each offered update as strip_queue reads it: bit 7 of the set column, or of the clear
  // column without a set, is 1 for the east halo
  logic [3:0] update;
  logic [3:0] east;

  for (genvar strip = 0; strip < 4; strip++) begin : g_strip
    assign update[strip] = msg_valid[strip] && !msg_job[strip];
    assign east[strip]   = msg_set_valid[strip] ? msg_set_x[strip][7] : msg_clear_x[strip][7];
  end

  // Offer no update for a halo that has no neighbour
  // The negative case claims the same of strip 1's west halo, whose neighbour is strip 0.
  always_comb begin
`ifndef NEIGHBOUR_HALO
    strip0_no_west_update: assert (!(update[0] && !east[0]));
    strip3_no_east_update: assert (!(update[3] && east[3]));
`else
    strip1_no_west_update: assert (!(update[1] && !east[1]));
`endif
  end

endmodule

bind event_dispatch halo_edge_check u_halo_check (
  .clk           (clk),
  .msg_valid     (msg_valid),
  .msg_job       (msg_job),
  .msg_set_valid (msg_set_valid),
  .msg_set_x     (msg_set_x),
  .msg_clear_x   (msg_clear_x)
);
