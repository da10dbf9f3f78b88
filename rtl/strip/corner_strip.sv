// Strip partition

module corner_strip
  import corner_strip_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  // The chains are stitched in the layout, so scan_en and scan_in have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]              scan_out,
  input  logic                    msg_valid,
  output logic                    msg_ready,
  input  logic                    msg_job,
  input  logic                    msg_clear_valid,
  input  logic [X_BITS-1:0]       msg_clear_x,
  input  logic [Y_BITS-1:0]       msg_clear_y,
  input  logic                    msg_set_valid,
  input  logic [X_BITS-1:0]       msg_set_x,
  input  logic [Y_BITS-1:0]       msg_set_y,
  input  logic [EVENT_BITS-1:0]   msg_event,
  input  logic [15:0]             cfg_k,
  input  logic [15:0]             cfg_threshold,
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [RESULT_BITS-1:0]  res_data,
  output logic                    clear_done
);

  strip_message_t                           msg;
  logic                                     head_valid;
  strip_message_t                           head;
  logic [BANKS-1:0]                         head_clear_banks;
  logic [BANKS-1:0]                         head_set_banks;
  logic                                     head_take;
  logic                                     window_free;
  logic                                     read_start;
  logic [BANKS-1:0][ADDRESS_BITS-1:0]       read_word;
  logic [BANKS-1:0][WORD_BITS-1:0]          tile;
  bank_write_t [BANKS-1:0][WRITE_DEPTH-1:0] pending;
  logic [BANKS-1:0][WRITE_COUNT_BITS-1:0]   pending_count;
  logic                                     win_valid;
  logic                                     win_ready;
  logic [WINDOW_PIXELS-1:0]                 win_pixels;
  logic [EVENT_BITS-1:0]                    win_event;
  logic                                     score_room;
  logic                                     grad_valid;
  logic [2:0]                               grad_cycle;
  logic [SOBEL_POSITIONS-1:0][3:0]          grad_x;
  logic [SOBEL_POSITIONS-1:0][3:0]          grad_y;
  logic [EVENT_BITS-1:0]                    sobel_event;
  logic                                     job_start;
  logic                                     tensor_valid;
  logic [12:0]                              sum_xx;
  logic [12:0]                              sum_yy;
  logic signed [13:0]                       sum_xy;
  logic [EVENT_BITS-1:0]                    tensor_event;

  // Tie off scan outputs
  assign scan_out = '0;

  // Gather the message fields
  assign msg.job         = msg_job;
  assign msg.clear_valid = msg_clear_valid;
  assign msg.clear_x     = msg_clear_x;
  assign msg.clear_y     = msg_clear_y;
  assign msg.set_valid   = msg_set_valid;
  assign msg.set_x       = msg_set_x;
  assign msg.set_y       = msg_set_y;
  assign msg.event_data  = msg_event;

  // Queue messages in arrival order
  strip_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clear_done       (clear_done),
    .msg_valid        (msg_valid),
    .msg_ready        (msg_ready),
    .msg              (msg),
    .head_valid       (head_valid),
    .head             (head),
    .head_clear_banks (head_clear_banks),
    .head_set_banks   (head_set_banks),
    .head_take        (head_take)
  );

  // Keep the surface and schedule its banks
  surface_store u_surface (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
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

  // Cut and merge each job's window
  patch_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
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

  // Take gradients over the window interior
  sobel_array u_sobel (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .win_valid   (win_valid),
    .win_ready   (win_ready),
    .win_pixels  (win_pixels),
    .win_event   (win_event),
    .score_room  (score_room),
    .grad_valid  (grad_valid),
    .grad_cycle  (grad_cycle),
    .grad_x      (grad_x),
    .grad_y      (grad_y),
    .sobel_event (sobel_event),
    .job_start   (job_start)
  );

  // Sum the weighted structure tensor
  tensor_accumulator u_tensor (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .grad_valid   (grad_valid),
    .grad_cycle   (grad_cycle),
    .grad_x       (grad_x),
    .grad_y       (grad_y),
    .sobel_event  (sobel_event),
    .tensor_valid (tensor_valid),
    .sum_xx       (sum_xx),
    .sum_yy       (sum_yy),
    .sum_xy       (sum_xy),
    .tensor_event (tensor_event)
  );

  // Score, compare and hold the results
  harris_score u_score (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cfg_k         (cfg_k),
    .cfg_threshold (cfg_threshold),
    .job_start     (job_start),
    .score_room    (score_room),
    .tensor_valid  (tensor_valid),
    .sum_xx        (sum_xx),
    .sum_yy        (sum_yy),
    .sum_xy        (sum_xy),
    .tensor_event  (tensor_event),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

endmodule
