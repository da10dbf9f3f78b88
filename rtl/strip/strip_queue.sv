// Strip input queue

module strip_queue
  import corner_strip_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           clear_done,
  input  logic           msg_valid,
  output logic           msg_ready,
  input  strip_message_t msg,
  output logic           head_valid,
  output strip_message_t head,
  input  logic           head_take
);

  logic                          input_valid;
  strip_message_t                input_message;
  strip_message_t                stored [QUEUE_DEPTH];
  logic [QUEUE_POINTER_BITS-1:0] read_pointer;
  logic [QUEUE_POINTER_BITS-1:0] write_pointer;
  logic [QUEUE_COUNT_BITS-1:0]   count;

  logic                          accept;
  logic                          queue_empty;
  logic                          take_input;
  logic                          take_queue;
  logic                          push;
  logic [QUEUE_COUNT_BITS-1:0]   count_after_take;
  logic [QUEUE_COUNT_BITS-1:0]   count_next;
  logic                          input_valid_next;

  // Present the head, bypassing an empty queue
  assign queue_empty = count == '0;
  assign head_valid  = input_valid || !queue_empty;
  assign head        = queue_empty ? input_message : stored[read_pointer];

  // Move messages through the queue
  assign accept           = msg_valid && msg_ready;
  assign take_input       = head_take && queue_empty;
  assign take_queue       = head_take && !queue_empty;
  assign count_after_take = count - QUEUE_COUNT_BITS'(take_queue);
  assign push             = input_valid && !take_input && count_after_take != QUEUE_COUNT_BITS'(QUEUE_DEPTH);
  assign count_next       = count_after_take + QUEUE_COUNT_BITS'(push);
  assign input_valid_next = accept || (input_valid && !take_input && !push);

  // Capture the input message
  logic input_clock;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_message <= msg;
  end

  // Store queued messages
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == QUEUE_POINTER_BITS'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    strip_message_t entry_message;

    always_ff @(posedge entry_clock) begin
      entry_message <= input_message;
    end

    assign stored[entry] = entry_message;
  end

  // Track pointers, occupancy and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      msg_ready     <= 1'b0;
    end else begin
      input_valid   <= input_valid_next;
      read_pointer  <= read_pointer + QUEUE_POINTER_BITS'(take_queue);
      write_pointer <= write_pointer + QUEUE_POINTER_BITS'(push);
      count         <= count_next;
      msg_ready     <= clear_done && (!input_valid_next || count_next != QUEUE_COUNT_BITS'(QUEUE_DEPTH));
    end
  end

  // Check flow invariants
  input_register_free: assert property (@(posedge clk) disable iff (!rst_n)
    accept -> !input_valid || take_input || push);

  head_taken_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    head_take -> head_valid);

  queue_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
    count <= QUEUE_COUNT_BITS'(QUEUE_DEPTH));

  no_message_before_clear: assert property (@(posedge clk) disable iff (!rst_n)
    msg_ready -> clear_done);

endmodule
