// Patch window cut and merge

module patch_window
  import corner_strip_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_mode,
  input  logic                                     read_start,
  input  logic [X_BITS-1:0]                        centre_x,
  input  logic [Y_BITS-1:0]                        centre_y,
  input  logic [EVENT_BITS-1:0]                    job_event,
  input  logic                                     job_clear_valid,
  input  logic [X_BITS-1:0]                        job_clear_x,
  input  logic [Y_BITS-1:0]                        job_clear_y,
  input  logic [BANKS-1:0][ADDRESS_BITS-1:0]       read_word,
  input  bank_write_t [BANKS-1:0][WRITE_DEPTH-1:0] pending,
  input  logic [BANKS-1:0][WRITE_COUNT_BITS-1:0]   pending_count,
  input  logic [BANKS-1:0][WORD_BITS-1:0]          tile,
  output logic                                     window_free,
  output logic                                     win_valid,
  input  logic                                     win_ready,
  output logic [WINDOW_PIXELS-1:0]                 win_pixels,
  output logic [EVENT_BITS-1:0]                    win_event
);

  typedef struct packed {
    logic [BANKS-1:0][ADDRESS_BITS-1:0]     word;
    logic [BANKS-1:0][WRITE_COUNT_BITS-1:0] frozen_count;
    logic                                   own_clear;
    logic [3:0]                             own_clear_row;
    logic [3:0]                             own_clear_column;
    logic [BANKS-1:0][1:0]                  position;
    logic [3:0][1:0]                        quadrant_bank;
    logic [2:0]                             origin_x;
    logic [2:0]                             origin_y;
    logic [WINDOW_SIZE-1:0]                 row_valid;
  } geometry_t;

  typedef struct packed {
    logic       set;
    logic       clear;
    logic [3:0] row;
    logic [3:0] column;
  } pending_pixel_t;

  logic [4:1]                                        stage;
  geometry_t                                         geometry_next;
  geometry_t                                         geometry;
  pending_pixel_t [BANKS-1:0][WRITE_DEPTH-1:0]       frozen_next;
  pending_pixel_t [BANKS-1:0][WRITE_DEPTH-1:0]       frozen;
  logic [BANKS-1:0][WORD_BITS-1:0]                   moved;
  logic [BLOCK_SIZE-1:0][BLOCK_SIZE-1:0]             block;
  logic [WINDOW_PIXELS-1:0]                          cut_next;
  logic [WINDOW_PIXELS-1:0]                          cut;
  logic [WINDOW_PIXELS-1:0]                          set_mask;
  logic [WINDOW_PIXELS-1:0]                          clear_mask;
  logic [WINDOW_PIXELS-1:0]                          own_clear_mask;
  logic [WINDOW_PIXELS-1:0]                          merged;
  logic [Y_BITS:0]                                   own_clear_row;
  logic [X_BITS:0]                                   own_clear_column;
  logic [4:0]                                        top_row;
  logic [1:0]                                        bottom_tile_row;
  logic [3:0]                                        left_column;
  logic                                              right_tile_column;

  // Admit one job at a time
  assign window_free = stage == '0 && (!win_valid || win_ready);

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

  // Step the job pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:1], read_start};

      // Skip the checks before the first reset, and while a four-state simulation reads the reset as unknown
      if (rst_n && checks_armed) begin
        // Check frozen-state invariants
        single_job_in_flight: assert (read_start -> stage == '0);
        snapshot_kept: assert (stage[4] -> !win_valid);
        event_held_while_offered: assert (read_start -> !win_valid || win_ready);
        merge_one_write_per_pixel: assert (stage[4] -> (set_mask & clear_mask) == '0);
        for (int bank = 0; bank < BANKS; bank++) begin
          assert (stage[1] -> pending_count[bank] >= geometry.frozen_count[bank]);
          for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
            assert (stage[4] && (frozen[bank][slot].set || frozen[bank][slot].clear)
                    -> geometry.row_valid[frozen[bank][slot].row]);
          end
        end
      end
    end
  end

  // Locate tiles and window
  assign top_row           = 5'(centre_y - Y_BITS'(4));
  assign bottom_tile_row   = 2'((centre_y + Y_BITS'(4)) >> 3);
  assign left_column       = 4'(centre_x - X_BITS'(4));
  assign right_tile_column = 1'((centre_x + X_BITS'(4)) >> 3);
  assign own_clear_row     = {1'b0, job_clear_y} - {1'b0, centre_y} + 10'd4;
  assign own_clear_column  = {1'b0, job_clear_x} - {1'b0, centre_x} + 9'd4;

  always_comb begin
    logic [1:0] tile_row [2];
    logic       tile_column [2];

    tile_row[0]    = top_row[4:3];
    tile_row[1]    = bottom_tile_row;
    tile_column[0] = left_column[3];
    tile_column[1] = right_tile_column;

    geometry_next.word             = read_word;
    geometry_next.frozen_count     = pending_count;
    geometry_next.own_clear        = job_clear_valid && own_clear_row <= 10'd8 && own_clear_column <= 9'd8;
    geometry_next.own_clear_row    = own_clear_row[3:0];
    geometry_next.own_clear_column = own_clear_column[3:0];
    geometry_next.origin_x = left_column[2:0];
    geometry_next.origin_y = top_row[2:0];

    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      geometry_next.quadrant_bank[quadrant] = {tile_row[quadrant / 2][0],
                                               tile_column[quadrant % 2] ^ tile_row[quadrant / 2][1]};
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      logic row_half;
      logic column_half;

      row_half    = tile_row[0][0] != bank[1];
      column_half = tile_column[0] != (bank[0] ^ tile_row[row_half][1]);
      geometry_next.position[bank] = {row_half, column_half};
    end

    for (int row = 0; row < WINDOW_SIZE; row++) begin
      geometry_next.row_valid[row] = 10'(centre_y) + 10'(row) >= 10'd4
                                  && 10'(centre_y) + 10'(row) < 10'(SENSOR_ROWS + 4);
    end
  end

  // Hold geometry and event
  // win_event is driven from here: no job can load this register again before the window is taken.
  logic job_clock;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (read_start),
    .test_enable (test_mode),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    geometry  <= geometry_next;
    win_event <= job_event;
  end

  // Place pending writes in the window
  // Only the latest write of a pixel is kept. Two writes of one bank that both hit the window share
  // its tile word, so comparing pixel bits is enough.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [WRITE_DEPTH-1:0] hit;

      for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
        logic [PIXEL_BITS-1:0] pixel;
        logic [4:0]            row;
        logic [4:0]            column;

        pixel  = pending[bank][slot].pixel;
        row    = {1'b0, geometry.position[bank][1], pixel[5:3]} - {2'b00, geometry.origin_y};
        column = {1'b0, geometry.position[bank][0], pixel[2:0]} - {2'b00, geometry.origin_x};

        hit[slot] = WRITE_COUNT_BITS'(slot) < geometry.frozen_count[bank] && pending[bank][slot].word == geometry.word[bank]
                 && row <= 5'd8 && column <= 5'd8;
        frozen_next[bank][slot].row    = row[3:0];
        frozen_next[bank][slot].column = column[3:0];
      end

      for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
        logic overwritten;

        overwritten = 1'b0;
        for (int later = slot + 1; later < WRITE_DEPTH; later++) begin
          overwritten = overwritten || (hit[later] && pending[bank][later].pixel == pending[bank][slot].pixel);
        end
        frozen_next[bank][slot].set   = hit[slot] && !overwritten && pending[bank][slot].value;
        frozen_next[bank][slot].clear = hit[slot] && !overwritten && !pending[bank][slot].value;
      end
    end
  end

  // Freeze the pending list
  // The list is the queue content before the read edge; the job's own writes enter behind it at that edge.
  logic frozen_clock;

  clock_gate u_frozen_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (test_mode),
    .gated_clk   (frozen_clock)
  );

  always_ff @(posedge frozen_clock) begin
    frozen <= frozen_next;
  end

  // Move tiles to the window
  logic moved_clock;

  clock_gate u_moved_gate (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (test_mode),
    .gated_clk   (moved_clock)
  );

  always_ff @(posedge moved_clock) begin
    moved <= tile;
  end

  // Cut the window, zeroing off-sensor rows
  always_comb begin
    logic [BLOCK_SIZE*BLOCK_SIZE-1:0] block_rows;

    for (int row = 0; row < BLOCK_SIZE; row++) begin
      for (int column = 0; column < BLOCK_SIZE; column++) begin
        block[row][column] = moved[geometry.quadrant_bank[{row[3], column[3]}]][{row[2:0], column[2:0]}];
      end
    end

    block_rows = block >> (BLOCK_SIZE * geometry.origin_y);
    for (int row = 0; row < WINDOW_SIZE; row++) begin
      logic [BLOCK_SIZE-1:0] block_row;

      block_row = block_rows[BLOCK_SIZE * row +: BLOCK_SIZE] >> geometry.origin_x;
      for (int column = 0; column < WINDOW_SIZE; column++) begin
        cut_next[WINDOW_SIZE * row + column] = geometry.row_valid[row] && block_row[column];
      end
    end
  end

  logic cut_clock;

  clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (test_mode),
    .gated_clk   (cut_clock)
  );

  always_ff @(posedge cut_clock) begin
    cut <= cut_next;
  end

  // Merge frozen writes, then the job's own clear and set
  // The job's set is always its event pixel, the window centre.
  always_comb begin
    logic [WINDOW_SIZE-1:0] own_row_hot;
    logic [WINDOW_SIZE-1:0] own_column_hot;

    set_mask   = '0;
    clear_mask = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
        logic [WINDOW_SIZE-1:0] row_hot;
        logic [WINDOW_SIZE-1:0] column_hot;

        row_hot    = WINDOW_SIZE'(1) << frozen[bank][slot].row;
        column_hot = WINDOW_SIZE'(1) << frozen[bank][slot].column;
        for (int row = 0; row < WINDOW_SIZE; row++) begin
          for (int column = 0; column < WINDOW_SIZE; column++) begin
            set_mask[WINDOW_SIZE * row + column]   |= frozen[bank][slot].set && row_hot[row] && column_hot[column];
            clear_mask[WINDOW_SIZE * row + column] |= frozen[bank][slot].clear && row_hot[row] && column_hot[column];
          end
        end
      end
    end
    own_row_hot    = WINDOW_SIZE'(1) << geometry.own_clear_row;
    own_column_hot = WINDOW_SIZE'(1) << geometry.own_clear_column;
    for (int row = 0; row < WINDOW_SIZE; row++) begin
      for (int column = 0; column < WINDOW_SIZE; column++) begin
        own_clear_mask[WINDOW_SIZE * row + column] = geometry.own_clear && own_row_hot[row] && own_column_hot[column];
      end
    end
    merged = ((cut & ~clear_mask) | set_mask) & ~own_clear_mask;
    merged[WINDOW_PIXELS / 2] = 1'b1;
  end

  // Load the snapshot
  logic window_clock;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (test_mode),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    win_pixels <= merged;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else if (stage[4]) begin
      win_valid <= 1'b1;
    end else if (win_ready) begin
      win_valid <= 1'b0;
    end
  end

endmodule
