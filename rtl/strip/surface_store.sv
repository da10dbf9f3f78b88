// Surface banks and write queues

module surface_store
  import corner_strip_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_mode,
  input  logic                                     head_valid,
  input  logic                                     head_job,
  input  logic                                     head_clear_valid,
  input  logic [X_BITS-1:0]                        head_clear_x,
  input  logic [Y_BITS-1:0]                        head_clear_y,
  input  logic                                     head_set_valid,
  input  logic [X_BITS-1:0]                        head_set_x,
  input  logic [Y_BITS-1:0]                        head_set_y,
  input  logic [BANKS-1:0]                         head_clear_banks,
  input  logic [BANKS-1:0]                         head_set_banks,
  output logic                                     head_take,
  input  logic                                     window_free,
  output logic                                     read_start,
  output logic [BANKS-1:0][ADDRESS_BITS-1:0]       read_word,
  output logic [BANKS-1:0][WORD_BITS-1:0]          tile,
  output bank_write_t [BANKS-1:0][WRITE_DEPTH-1:0] pending,
  output logic [BANKS-1:0][WRITE_COUNT_BITS-1:0]   pending_count,
  output logic                                     clear_done
);

  function automatic logic [ADDRESS_BITS-1:0] pair_word(input logic [4:0] row_pair, input logic [3:0] column_pair);
    return ADDRESS_BITS'(row_pair) * ADDRESS_BITS'(COLUMN_PAIRS) + ADDRESS_BITS'(column_pair);
  endfunction

  logic [ADDRESS_BITS-1:0] clear_address;
  bank_write_t             clear_write;
  bank_write_t             set_write;
  logic [4:0]              even_row_pair;
  logic [4:0]              odd_row_pair;
  logic [3:0]              even_column_pair;
  logic [3:0]              odd_column_pair;
  logic [BANKS-1:0]        room;
  logic                    read_issued;

  // Clear every bank word after reset
  logic clear_clock;

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (!clear_done),
    .test_enable (test_mode),
    .gated_clk   (clear_clock)
  );

  always_ff @(posedge clear_clock or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
    end else begin
      clear_address <= clear_address + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_done || clear_address == ADDRESS_BITS'(BANK_WORDS - 1);
    end
  end

  // Map the head's clear and set to bank writes
  assign clear_write.word  = pair_word(head_clear_y[8:4], head_clear_x[7:4]);
  assign clear_write.pixel = {head_clear_y[2:0], head_clear_x[2:0]};
  assign clear_write.value = 1'b0;

  assign set_write.word  = pair_word(head_set_y[8:4], head_set_x[7:4]);
  assign set_write.pixel = {head_set_y[2:0], head_set_x[2:0]};
  assign set_write.value = 1'b1;

  // Address the 2 x 2 tiles around the job's centre
  // Rows above 0 wrap the odd row pair to 31 and rows below 479 give row pair 30, both unused words
  // that stay 0; the window masks those rows anyway.
  assign even_row_pair    = 5'((head_set_y + Y_BITS'(4)) >> 4);
  assign odd_row_pair     = 5'((head_set_y - Y_BITS'(4)) >> 4);
  assign even_column_pair = 4'((head_set_x + X_BITS'(4)) >> 4);
  assign odd_column_pair  = 4'((head_set_x - X_BITS'(4)) >> 4);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_word
    logic [4:0] row_pair;
    logic [3:0] column_pair;

    assign row_pair        = bank[1] ? odd_row_pair : even_row_pair;
    assign column_pair     = (bank[0] ^ row_pair[0]) ? odd_column_pair : even_column_pair;
    assign read_word[bank] = pair_word(row_pair, column_pair);
  end

  // Take the head when it fits
  assign head_take  = clear_done && head_valid && &room && (window_free || !head_job);
  assign read_start = head_take && head_job;

  // Arm the checks at the first reset. From a random power-up they would judge states that no reset has
  // cleared yet, as in the top's first edges, before its reset synchronizer holds the partitions in reset.
  // Only the checks read this flag, so synthesis drops it with them.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else begin
      checks_armed <= checks_armed;
    end
  end

  // Mark reads for the tile registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_start;

      // Skip the checks before the first reset, and while a four-state simulation reads the reset as unknown
      if (rst_n && checks_armed) begin
        // Check message geometry
        job_carries_centre: assert (head_valid && head_job -> head_set_valid
          && head_set_x >= X_BITS'(4) && head_set_x < X_BITS'(LOCAL_COLUMNS - 4));
        clear_in_strip: assert (head_valid && head_clear_valid
          -> head_clear_x < X_BITS'(LOCAL_COLUMNS) && head_clear_y < Y_BITS'(SENSOR_ROWS));
        set_in_strip: assert (head_valid && head_set_valid
          -> head_set_x < X_BITS'(LOCAL_COLUMNS) && head_set_y < Y_BITS'(SENSOR_ROWS));
        clear_bank_matches: assert (head_valid -> head_clear_banks
          == (head_clear_valid ? BANKS'(1) << {head_clear_y[3], head_clear_x[3] ^ head_clear_y[4]} : BANKS'(0)));
        set_bank_matches: assert (head_valid -> head_set_banks
          == (head_set_valid ? BANKS'(1) << {head_set_y[3], head_set_x[3] ^ head_set_y[4]} : BANKS'(0)));
        read_waits_for_clear: assert (head_take -> clear_done);
      end
    end
  end

  // Queue and write each bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    bank_write_t                 entry_data [WRITE_DEPTH];
    logic [WRITE_COUNT_BITS-1:0] count;
    logic [WRITE_COUNT_BITS-1:0] base;
    logic                        clear_here;
    logic                        set_here;
    logic [1:0]                  needed;
    logic [1:0]                  pushes;
    logic                        pop;
    logic                        ram_enable;
    logic                        ram_write;
    logic [ADDRESS_BITS-1:0]     ram_address;
    logic [WORD_BITS-1:0]        ram_data;
    logic [WORD_BITS-1:0]        ram_mask;
    logic [WORD_BITS-1:0]        ram_read_data;

    // Count this bank's writes of the head
    assign clear_here = head_clear_banks[bank];
    assign set_here   = head_set_banks[bank];
    assign needed     = 2'(clear_here) + 2'(set_here);
    assign pushes     = head_take ? needed : 2'd0;

    // Check room before this edge's bank write
    assign room[bank] = 4'(count) + 4'(needed) <= 4'(WRITE_DEPTH);

    // Write oldest entry unless reading
    assign pop  = clear_done && !read_start && count != '0;
    assign base = count - WRITE_COUNT_BITS'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= base + WRITE_COUNT_BITS'(pushes);

        // Skip the checks before the first reset, and while a four-state simulation reads the reset as unknown
        if (rst_n && checks_armed) begin
          // Check the bank's queue and schedule
          write_queue_within_depth: assert (count <= WRITE_COUNT_BITS'(WRITE_DEPTH));
          no_write_at_read: assert (read_start -> !ram_write);
          queued_word_in_use: assert (pop -> entry_data[0].word < ADDRESS_BITS'(USED_WORDS));
        end
      end
    end

    // Shift out and append
    for (genvar slot = 0; slot < WRITE_DEPTH; slot++) begin : g_slot
      logic        place_first;
      logic        place_second;
      logic        shift;
      logic        slot_clock;
      bank_write_t shifted;
      bank_write_t slot_data;

      assign place_first  = pushes != 2'd0 && base == WRITE_COUNT_BITS'(slot);
      assign place_second = pushes == 2'd2 && base + 1'b1 == WRITE_COUNT_BITS'(slot);

      if (slot + 1 < WRITE_DEPTH) begin : g_shift
        assign shift   = pop && WRITE_COUNT_BITS'(slot + 1) < count;
        assign shifted = entry_data[slot + 1];
      end else begin : g_last
        assign shift   = 1'b0;
        assign shifted = entry_data[slot];
      end

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (place_first || place_second || shift),
        .test_enable (test_mode),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        if (place_first) begin
          slot_data <= clear_here ? clear_write : set_write;
        end else if (place_second) begin
          slot_data <= set_write;
        end else begin
          slot_data <= shifted;
        end
      end

      assign entry_data[slot]    = slot_data;
      assign pending[bank][slot] = slot_data;
    end

    assign pending_count[bank] = count;

    // Drive the bank
    assign ram_write   = !clear_done || pop;
    assign ram_enable  = ram_write || read_start;
    assign ram_address = !clear_done ? clear_address : read_start ? read_word[bank] : entry_data[0].word;
    assign ram_data    = {WORD_BITS{clear_done && entry_data[0].value}};
    assign ram_mask    = !clear_done ? '1 : WORD_BITS'(1) << entry_data[0].pixel;

    surface_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .read       (read_start),
      .address    (ram_address),
      .write_data (ram_data),
      .write_mask (ram_mask),
      .read_data  (ram_read_data)
    );

    // Register the tile at the bank pins
    logic                 tile_clock;
    logic [WORD_BITS-1:0] tile_data;

    clock_gate u_tile_gate (
      .clk         (clk),
      .enable      (read_issued),
      .test_enable (test_mode),
      .gated_clk   (tile_clock)
    );

    always_ff @(posedge tile_clock) begin
      tile_data <= ram_read_data;
    end

    assign tile[bank] = tile_data;
  end

endmodule
