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

  logic [BANKS-1:0][WRITE_COUNT_BITS-1:0] pending_count;
  logic                                   clear_done;

  store_window u_pair (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head             (head),
    .head_clear_banks (head_clear_banks),
    .head_set_banks   (head_set_banks),
    .win_ready        (win_ready),
    .head_take        (),
    .read_start       (),
    .read_word        (),
    .tile             (),
    .pending_count    (pending_count),
    .clear_done       (clear_done),
    .window_free      (),
    .win_valid        (),
    .win_pixels       (),
    .win_event        ()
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
