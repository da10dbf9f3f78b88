// Strip input queue

module strip_queue
  import corner_strip_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             clear_done,
  input  logic             msg_valid,
  output logic             msg_ready,
  input  strip_message_t   msg,
  output logic             head_valid,
  output strip_message_t   head,
  output logic [BANKS-1:0] head_clear_banks,
  output logic [BANKS-1:0] head_set_banks,
  input  logic             head_take
);

  function automatic logic [BANKS-1:0] bank_hot(input logic valid, input logic x_bit, input logic [1:0] y_bits);
    return valid ? BANKS'(1) << {y_bits[0], x_bit ^ y_bits[1]} : '0;
  endfunction

  strip_message_t                stored [QUEUE_DEPTH];
  logic [QUEUE_POINTER_BITS-1:0] read_pointer;
  logic [QUEUE_POINTER_BITS-1:0] write_pointer;
  logic [QUEUE_COUNT_BITS-1:0]   count;

  logic                          accept;
  logic                          queue_empty;
  logic                          head_free;
  logic                          load_from_queue;
  logic                          load_from_port;
  logic                          push;
  logic [QUEUE_COUNT_BITS-1:0]   count_next;
  strip_message_t                next_head;

  // Route messages to head or queue
  assign accept          = msg_valid && msg_ready;
  assign queue_empty     = count == '0;
  assign head_free       = !head_valid || head_take;
  assign load_from_queue = head_free && !queue_empty;
  assign load_from_port  = head_free && queue_empty && accept;
  assign push            = accept && !load_from_port;
  assign count_next      = count - QUEUE_COUNT_BITS'(load_from_queue) + QUEUE_COUNT_BITS'(push);

  // Capture the head and its banks
  logic head_clock;

  assign next_head = load_from_queue ? stored[read_pointer] : msg;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_from_queue || load_from_port),
    .test_enable (test_mode),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head             <= next_head;
    head_clear_banks <= bank_hot(next_head.clear_valid, next_head.clear_x[3], next_head.clear_y[4:3]);
    head_set_banks   <= bank_hot(next_head.set_valid, next_head.set_x[3], next_head.set_y[4:3]);
  end

  // Store waiting messages
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic           entry_clock;
    strip_message_t entry_message;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == QUEUE_POINTER_BITS'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_message <= msg;
    end

    assign stored[entry] = entry_message;
  end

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

  // Track occupancy and ready
  // msg_ready promises a place at the next edge, so it counts the message taken at this one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      msg_ready     <= 1'b0;
    end else begin
      head_valid    <= (head_valid && !head_take) || load_from_queue || load_from_port;
      read_pointer  <= read_pointer + QUEUE_POINTER_BITS'(load_from_queue);
      write_pointer <= write_pointer + QUEUE_POINTER_BITS'(push);
      count         <= count_next;
      msg_ready     <= clear_done && count_next != QUEUE_COUNT_BITS'(QUEUE_DEPTH);

      // Skip the checks before the first reset, and while a four-state simulation reads the reset as unknown
      if (rst_n && checks_armed) begin
        // Check flow invariants
        queue_room_for_push: assert (push -> count != QUEUE_COUNT_BITS'(QUEUE_DEPTH) || load_from_queue);
        head_taken_when_valid: assert (head_take -> head_valid);
        queue_within_depth: assert (count <= QUEUE_COUNT_BITS'(QUEUE_DEPTH));
        no_message_before_clear: assert (msg_ready -> clear_done);
      end
    end
  end

endmodule
