// Release 1.4.1 frozen slot proof bench

module frozen_slot_1_4_1_formal
  import corner_strip_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             offer_valid,
  input  strip_message_t   offer,
  input  logic [BANKS-1:0] offer_clear_banks,
  input  logic [BANKS-1:0] offer_set_banks,
  input  strip_message_t   head,
  input  logic             win_ready
);

  logic [BANKS-1:0][WRITE_COUNT_BITS-1:0] pending_count;
  logic                                   clear_done;

  store_window_1_4_1 u_pair (
    .clk               (clk),
    .rst_n             (rst_n),
    .offer_valid       (offer_valid),
    .offer             (offer),
    .offer_clear_banks (offer_clear_banks),
    .offer_set_banks   (offer_set_banks),
    .head              (head),
    .win_ready         (win_ready),
    .offer_take        (),
    .read_start        (),
    .read_word         (),
    .tile              (),
    .pending_count     (pending_count),
    .clear_done        (clear_done),
    .window_free       (),
    .win_valid         (),
    .win_pixels        (),
    .win_event         ()
  );

  // Keep the queues empty during the surface clear
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_comb begin
      queue_empty_in_clear: assert (clear_done || pending_count[bank] == '0);
    end
  end

endmodule
