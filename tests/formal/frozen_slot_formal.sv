// Frozen slot proof bench

module frozen_slot_formal
  import corner_strip_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  head_valid,
  input  strip_message_t        head,
  input  logic [BANKS-1:0]      head_clear_banks,
  input  logic [BANKS-1:0]      head_set_banks,
  input  logic                  win_ready
);

  logic                                     head_take;
  logic                                     window_free;
  logic                                     read_start;
  logic [BANKS-1:0][ADDRESS_BITS-1:0]       read_word;
  logic [BANKS-1:0][WORD_BITS-1:0]          tile;
  bank_write_t [BANKS-1:0][WRITE_DEPTH-1:0] pending;
  logic [BANKS-1:0][WRITE_COUNT_BITS-1:0]   pending_count;
  logic                                     clear_done;
  logic                                     win_valid;
  logic [WINDOW_PIXELS-1:0]                 win_pixels;
  logic [EVENT_BITS-1:0]                    win_event;

  // Connect the banks and the window as the partition does
  surface_store u_surface (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .head_valid       (head_valid),
    .head_job         (head.job),
    .head_clear_valid (head.clear_valid),
    .head_clear_x     (head.clear_x),
    .head_clear_y     (head.clear_y),
    .head_set_valid   (head.set_valid),
    .head_set_x       (head.set_x),
    .head_set_y       (head.set_y),
    .head_clear_banks (head_clear_banks),
    .head_set_banks   (head_set_banks),
    .head_take        (head_take),
    .window_free      (window_free),
    .read_start       (read_start),
    .read_word        (read_word),
    .tile             (tile),
    .pending          (pending),
    .pending_count    (pending_count),
    .clear_done       (clear_done)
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

  // Keep the queues empty during the surface clear
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_comb begin
      queue_empty_in_clear: assert (clear_done || pending_count[bank] == '0);
    end
  end

endmodule

module frozen_slot_check
  import corner_strip_pkg::*;
(
  input logic [4:1]                                  stage,
  input logic [BANKS-1:0][WRITE_COUNT_BITS-1:0]      pending_count,
  input logic [BANKS-1:0][WRITE_COUNT_BITS-1:0]      frozen_count,
  input logic [BANKS-1:0][WRITE_DEPTH-1:0][9:0]      frozen
);

  // Name the set and clear flags of each frozen entry
  logic [BANKS-1:0][WRITE_DEPTH-1:0] frozen_set;
  logic [BANKS-1:0][WRITE_DEPTH-1:0] frozen_clear;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
        frozen_set[bank][slot]   = frozen[bank][slot][9];
        frozen_clear[bank][slot] = frozen[bank][slot][8];
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_comb begin
      // Check the claim at the merge
      merged_slot_empty: assert (!stage[4]
        || !(frozen_set[bank][WRITE_DEPTH - 1] || frozen_clear[bank][WRITE_DEPTH - 1]));

      // Check the helper invariants
      queue_within_depth: assert (pending_count[bank] <= WRITE_COUNT_BITS'(WRITE_DEPTH));
      full_queue_after_read: assert (pending_count[bank] != WRITE_COUNT_BITS'(WRITE_DEPTH) || stage[1]);
      frozen_count_below_depth: assert (stage == '0 || frozen_count[bank] < WRITE_COUNT_BITS'(WRITE_DEPTH));
      frozen_last_slot_empty: assert (stage[4:2] == '0
        || !(frozen_set[bank][WRITE_DEPTH - 1] || frozen_clear[bank][WRITE_DEPTH - 1]));
    end
  end

endmodule

bind patch_window frozen_slot_check u_check (
  .stage         (stage),
  .pending_count (pending_count),
  .frozen_count  (geometry.frozen_count),
  .frozen        (frozen)
);
