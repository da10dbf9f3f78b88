// Result merge

module result_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             order_stage,
  input  logic             order_push,
  input  logic [1:0]       order_strip,
  output logic             order_full,
  input  logic [3:0]       res_valid,
  output logic [3:0]       res_ready,
  input  logic [3:0][56:0] res_data,
  input  logic             egress_busy,
  output logic             merge_valid,
  output logic [63:0]      merge_data
);

  localparam int STRIPS = 4;
  localparam int ORDER_DEPTH = 64;

  logic [1:0]  order_queue [ORDER_DEPTH];
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  queue_count;
  logic        queue_empty;
  logic        head_valid;
  logic [1:0]  head_strip;
  logic        head_free;
  logic        head_from_queue;
  logic        head_from_push;
  logic        queue_push;
  logic [3:0]  hold_valid;
  logic [56:0] hold_data [STRIPS];
  logic        take;
  logic [6:0]  sequence_number;

  // Queue the order behind the head register
  // The slot at the write pointer is free, so it takes every staged strip; the pointer moves only on a push.
  always_ff @(posedge clk) begin
    if (order_stage) begin
      order_queue[write_pointer] <= order_strip;
    end
  end

  // Refill the head from the queue or the push
  // The head is a register of its own, so that res_ready stays a short function of registers.
  assign queue_empty = queue_count == 6'd0;
  assign head_free = !head_valid || take;
  assign head_from_queue = head_free && !queue_empty;
  assign head_from_push = head_free && queue_empty && order_push;
  assign queue_push = order_push && !head_from_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_strip <= 2'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      queue_count <= 6'd0;
    end else begin
      if (head_free) begin
        head_valid <= !queue_empty || order_push;
      end
      if (head_from_queue) begin
        head_strip <= order_queue[read_pointer];
      end else if (head_from_push) begin
        head_strip <= order_strip;
      end
      write_pointer <= write_pointer + 6'(queue_push);
      read_pointer <= read_pointer + 6'(head_from_queue);
      queue_count <= queue_count + 6'(queue_push) - 6'(head_from_queue);
    end
  end

  // Flag full at 64, the head and 63 queued
  assign order_full = head_valid && &queue_count;

  // Hold each strip's result at its pins
  // The slot reloads whenever res_ready is high; res_valid decides only whether it then holds a result.
  for (genvar strip = 0; strip < STRIPS; strip++) begin : g_strip
    logic        hold_clk;
    logic [56:0] held;

    assign res_ready[strip] = !hold_valid[strip] || (head_valid && head_strip == 2'(strip) && !egress_busy);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (res_ready[strip]),
      .test_enable (test_mode),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held <= res_data[strip];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid[strip] <= 1'b0;
      end else if (res_ready[strip]) begin
        hold_valid[strip] <= res_valid[strip];
      end
    end

    assign hold_data[strip] = held;
  end

  // Take the oldest event's result
  assign take = head_valid && hold_valid[head_strip] && !egress_busy;
  assign merge_valid = take;
  assign merge_data = {sequence_number, hold_data[head_strip]};

  // Count the words handed to the egress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 7'd0;
    end else if (take) begin
      sequence_number <= sequence_number + 7'd1;
    end
  end

endmodule
