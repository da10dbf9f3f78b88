// Release 1.4.1 surface store and window pair

module store_window_1_4_1
  import corner_strip_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   offer_valid,
  input  strip_message_t                         offer,
  input  logic [BANKS-1:0]                       offer_clear_banks,
  input  logic [BANKS-1:0]                       offer_set_banks,
  input  strip_message_t                         head,
  input  logic                                   win_ready,
  output logic                                   offer_take,
  output logic                                   read_start,
  output logic [BANKS-1:0][ADDRESS_BITS-1:0]     read_word,
  output logic [BANKS-1:0][WORD_BITS-1:0]        tile,
  output logic [BANKS-1:0][WRITE_COUNT_BITS-1:0] pending_count,
  output logic                                   clear_done,
  output logic                                   window_free,
  output logic                                   win_valid,
  output logic [WINDOW_PIXELS-1:0]               win_pixels,
  output logic [EVENT_BITS-1:0]                  win_event
);

  bank_write_t [BANKS-1:0][WRITE_DEPTH-1:0] pending;

  // Connect the banks and the window as the partition does
  // The offered message and the head job are apart, as in the queue of release 1.4.1: an update can be
  // offered while a job waits at the head. The queue slots stay inside, the window being their only reader.
  surface_store u_surface (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .offer_valid       (offer_valid),
    .offer_job         (offer.job),
    .offer_clear_valid (offer.clear_valid),
    .offer_clear_x     (offer.clear_x),
    .offer_clear_y     (offer.clear_y),
    .offer_set_valid   (offer.set_valid),
    .offer_set_x       (offer.set_x),
    .offer_set_y       (offer.set_y),
    .offer_clear_banks (offer_clear_banks),
    .offer_set_banks   (offer_set_banks),
    .offer_take        (offer_take),
    .centre_x          (head.set_x),
    .centre_y          (head.set_y),
    .window_free       (window_free),
    .read_start        (read_start),
    .read_word         (read_word),
    .tile              (tile),
    .pending           (pending),
    .pending_count     (pending_count),
    .clear_done        (clear_done)
  );

  patch_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .read_start      (read_start),
    .centre_x        (head.set_x),
    .centre_y        (head.set_y),
    .job_event       (head.event_data),
    .job_clear_valid (head.clear_valid),
    .job_clear_x     (head.clear_x),
    .job_clear_y     (head.clear_y),
    .read_word       (read_word),
    .pending         (pending),
    .pending_count   (pending_count),
    .tile            (tile),
    .window_free     (window_free),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_pixels      (win_pixels),
    .win_event       (win_event)
  );

endmodule
