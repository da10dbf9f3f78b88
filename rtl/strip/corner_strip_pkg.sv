// Strip partition package

package corner_strip_pkg;

  // Each module of the partition uses its own subset of these sizes.
  /* verilator lint_off UNUSEDPARAM */

  // Size the score path
  localparam int SOBEL_POSITIONS = 7;

  // Lay out the strip
  localparam int LOCAL_COLUMNS = 168;
  localparam int SENSOR_ROWS = 480;
  localparam int TILE_SIZE = 8;
  localparam int TILE_COLUMNS = 21;
  localparam int TILE_ROWS = 60;
  localparam int COLUMN_PAIRS = (TILE_COLUMNS + 1) / 2;

  // Size the surface banks
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 512;
  localparam int USED_WORDS = TILE_ROWS / 2 * COLUMN_PAIRS;
  localparam int WORD_BITS = 64;
  localparam int ADDRESS_BITS = 9;
  localparam int PIXEL_BITS = 6;

  // Size the bank write queues
  localparam int WRITE_DEPTH = 4;
  localparam int WRITE_COUNT_BITS = 3;

  // Size window and block
  localparam int WINDOW_SIZE = 9;
  localparam int WINDOW_PIXELS = 81;
  localparam int BLOCK_SIZE = 2 * TILE_SIZE;

  // Size messages and results
  localparam int X_BITS = 8;
  localparam int Y_BITS = 9;
  localparam int EVENT_BITS = 40;
  localparam int RESULT_BITS = 57;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_POINTER_BITS = 3;
  localparam int QUEUE_COUNT_BITS = 4;

  /* verilator lint_on UNUSEDPARAM */

  // Carry one message
  typedef struct packed {
    logic                  job;
    logic                  clear_valid;
    logic [X_BITS-1:0]     clear_x;
    logic [Y_BITS-1:0]     clear_y;
    logic                  set_valid;
    logic [X_BITS-1:0]     set_x;
    logic [Y_BITS-1:0]     set_y;
    logic [EVENT_BITS-1:0] event_data;
  } strip_message_t;

  // Describe one masked bank write
  typedef struct packed {
    logic [ADDRESS_BITS-1:0] word;
    logic [PIXEL_BITS-1:0]   pixel;
    logic                    value;
  } bank_write_t;

endpackage
