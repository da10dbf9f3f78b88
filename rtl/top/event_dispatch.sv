// Event dispatch

module event_dispatch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            entry_valid,
  input  logic [39:0]     entry_event,
  input  logic [1:0]      entry_owner,
  input  logic [2:0]      entry_column,
  input  logic            entry_evict_valid,
  input  logic [9:0]      entry_evict,
  output logic [3:0]      skid_free,
  input  logic            order_full,
  output logic            order_stage,
  output logic            order_push,
  output logic [1:0]      order_strip,
  output logic [3:0]      msg_valid,
  input  logic [3:0]      msg_ready,
  output logic [3:0]      msg_job,
  output logic [3:0]      msg_clear_valid,
  output logic [3:0][7:0] msg_clear_x,
  output logic [3:0][8:0] msg_clear_y,
  output logic [3:0]      msg_set_valid,
  output logic [3:0][7:0] msg_set_x,
  output logic [3:0][8:0] msg_set_y,
  output logic [3:0][39:0] msg_event
);

  localparam int STRIPS = 4;
  localparam int SKID_DEPTH = 8;

  typedef struct packed {
    logic [39:0] event_word;
    logic [1:0]  owner;
    logic [2:0]  column;
    logic        evict_valid;
    logic [9:0]  evict;
  } entry_t;

  typedef struct packed {
    logic        job;
    logic        clear_valid;
    logic [7:0]  clear_x;
    logic [8:0]  clear_y;
    logic        set_valid;
    logic [7:0]  set_x;
    logic [8:0]  set_y;
    logic [39:0] event_word;
  } message_t;

  entry_t       incoming;
  entry_t       skid [SKID_DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   skid_count;
  logic         skid_empty;
  entry_t       candidate;
  logic         candidate_valid;
  logic [4:0]   x;
  logic [8:0]   y;
  logic [9:0]   evict;
  logic         west_region;
  logic         east_region;
  logic         set_west;
  logic         set_east;
  logic         clear_west;
  logic         clear_east;
  logic [8:0]   clear_y;
  message_t     job_message;
  message_t     west_message;
  message_t     east_message;
  logic [3:0]   target;
  logic [3:0]   free;
  logic         fire;
  logic         push;
  logic         pop;

  assign incoming = '{
    event_word:  entry_event,
    owner:       entry_owner,
    column:      entry_column,
    evict_valid: entry_evict_valid,
    evict:       entry_evict
  };

  // Store entries in the skid buffer
  // Every arriving entry is written into the free slot at the write pointer, and the pointer moves only
  // on a push; this keeps the late dispatch decision out of the entry clock gates.
  for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_skid
    logic   skid_clk;
    entry_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_valid && write_pointer == 3'(index)),
      .test_enable (test_mode),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      stored <= incoming;
    end

    assign skid[index] = stored;
  end

  // Offer the oldest event: the skid head, else the entry stage
  assign skid_empty = skid_count == 4'd0;
  assign candidate = skid_empty ? incoming : skid[read_pointer];
  assign candidate_valid = entry_valid || !skid_empty;

  // Split the set and clear pixels, x and evict within the region
  assign x = candidate.event_word[4:0];
  assign y = candidate.event_word[18:10];
  assign evict = candidate.evict;
  assign clear_y = {y[8:5], evict[9:5]};

  // Find the halo columns, the first and last four of a strip
  assign west_region = candidate.owner != 2'd0 && candidate.column == 3'd0;
  assign east_region = candidate.owner != 2'd3 && candidate.column == 3'd4;
  assign set_west = west_region && x[4:2] == 3'd0;
  assign set_east = east_region && x[4:2] == 3'd7;
  assign clear_west = candidate.evict_valid && west_region && evict[4:2] == 3'd0;
  assign clear_east = candidate.evict_valid && east_region && evict[4:2] == 3'd7;

  // Form the owner's job, local column x - 160k + 4
  assign job_message = '{
    job:         1'b1,
    clear_valid: candidate.evict_valid,
    clear_x:     {candidate.column, evict[4:0]} + 8'd4,
    clear_y:     clear_y,
    set_valid:   1'b1,
    set_x:       {candidate.column, x[4:0]} + 8'd4,
    set_y:       y,
    event_word:  candidate.event_word
  };

  // Form the western neighbour's update, local columns 164 to 167
  assign west_message = '{
    job:         1'b0,
    clear_valid: clear_west,
    clear_x:     {6'b101001, evict[1:0]},
    clear_y:     clear_y,
    set_valid:   set_west,
    set_x:       {6'b101001, x[1:0]},
    set_y:       y,
    event_word:  candidate.event_word
  };

  // Form the eastern neighbour's update, local columns 0 to 3
  assign east_message = '{
    job:         1'b0,
    clear_valid: clear_east,
    clear_x:     {6'b0, evict[1:0]},
    clear_y:     clear_y,
    set_valid:   set_east,
    set_x:       {6'b0, x[1:0]},
    set_y:       y,
    event_word:  candidate.event_word
  };

  // Fire when every target is free and the order FIFO has room
  assign free = ~msg_valid | msg_ready;
  assign fire = candidate_valid && !order_full && &(free | ~target);

  // Load each strip's message register
  for (genvar strip = 0; strip < STRIPS; strip++) begin : g_strip
    logic     owner;
    logic     west_of_owner;
    logic     east_of_owner;
    message_t message;
    message_t held;
    logic     message_clk;

    assign owner = candidate.owner == 2'(strip);
    assign west_of_owner = strip != STRIPS - 1 && candidate.owner == 2'(strip + 1);
    assign east_of_owner = strip != 0 && candidate.owner == 2'(strip - 1);

    assign target[strip] = owner
                        || (west_of_owner && (set_west || clear_west))
                        || (east_of_owner && (set_east || clear_east));

    always_comb begin
      if (owner) begin
        message = job_message;
      end else if (west_of_owner) begin
        message = west_message;
      end else begin
        message = east_message;
      end
    end

    // The data loads whenever the register is free, and only fire makes it valid.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (candidate_valid && target[strip] && free[strip]),
      .test_enable (test_mode),
      .gated_clk   (message_clk)
    );

    always_ff @(posedge message_clk) begin
      held <= message;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        msg_valid[strip] <= 1'b0;
      end else begin
        msg_valid[strip] <= (fire && target[strip]) || (msg_valid[strip] && !msg_ready[strip]);
      end
    end

    assign msg_job[strip] = held.job;
    assign msg_clear_valid[strip] = held.clear_valid;
    assign msg_clear_x[strip] = held.clear_x;
    assign msg_clear_y[strip] = held.clear_y;
    assign msg_set_valid[strip] = held.set_valid;
    assign msg_set_x[strip] = held.set_x;
    assign msg_set_y[strip] = held.set_y;
    assign msg_event[strip] = held.event_word;
  end

  // Move the skid pointers
  assign pop = fire && !skid_empty;
  assign push = entry_valid && !(skid_empty && fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      skid_count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      skid_count <= skid_count + 4'(push) - 4'(pop);
    end
  end

  assign skid_free = 4'(SKID_DEPTH) - skid_count;

  // Stage the owner in the order FIFO, commit on fire
  assign order_stage = candidate_valid && !order_full;
  assign order_push = fire;
  assign order_strip = candidate.owner;

endmodule
