// Harris score

module harris_score (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic [15:0]        cfg_k,
  input  logic [15:0]        cfg_threshold,
  input  logic               job_start,
  output logic               score_room,
  input  logic               tensor_valid,
  input  logic [12:0]        sum_xx,
  input  logic [12:0]        sum_yy,
  input  logic signed [13:0] sum_xy,
  input  logic [39:0]        tensor_event,
  output logic               res_valid,
  input  logic               res_ready,
  output logic [56:0]        res_data
);

  localparam int A_WIDTH = 27;
  localparam int B_WIDTH = 16;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int SLOTS = 7;
  localparam int CAPACITY = SLOTS + 1;

  // Count operands after each carry-save level
  function automatic int operands_at(input int level);
    int count;
    count = B_WIDTH;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int depth;
    depth = 0;
    while (operands_at(depth) > 2) begin
      depth++;
    end
    return depth;
  endfunction

  localparam int TREE_DEPTH = tree_depth();

  function automatic int smallest(input int x, input int y, input int z);
    return x < y ? (x < z ? x : z) : (y < z ? y : z);
  endfunction

  function automatic int largest(input int x, input int y, input int z);
    return x > y ? (x > z ? x : z) : (y > z ? y : z);
  endfunction

  function automatic int middle(input int x, input int y, input int z);
    return x + y + z - smallest(x, y, z) - largest(x, y, z);
  endfunction

  // Follow the bit span of every operand down the tree
  function automatic int final_bound(input bit second, input bit upper);
    int low [B_WIDTH];
    int high [B_WIDTH];
    int count;
    for (int row = 0; row < B_WIDTH; row++) begin
      low[row] = row;
      high[row] = row + A_WIDTH - 1;
    end
    count = B_WIDTH;
    for (int level = 0; level < TREE_DEPTH; level++) begin
      int groups;
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        int base;
        int carry_high;
        base = 3 * group;
        carry_high = middle(high[base], high[base + 1], high[base + 2]) + 1;
        low[2*group + 1] = middle(low[base], low[base + 1], low[base + 2]) + 1;
        high[2*group + 1] = carry_high < PRODUCT_WIDTH ? carry_high : PRODUCT_WIDTH - 1;
        low[2*group] = smallest(low[base], low[base + 1], low[base + 2]);
        high[2*group] = largest(high[base], high[base + 1], high[base + 2]);
      end
      for (int rest = 3 * groups; rest < count; rest++) begin
        low[rest - groups] = low[rest];
        high[rest - groups] = high[rest];
      end
      count = count - groups;
    end
    return upper ? high[int'(second)] : low[int'(second)];
  endfunction

  // Leave out the bits that the tree never sets
  localparam int SUM_HIGH = final_bound(1'b0, 1'b1);
  localparam int SUM_LOW = final_bound(1'b0, 1'b0);
  localparam int CARRY_HIGH = final_bound(1'b1, 1'b1);
  localparam int CARRY_LOW = final_bound(1'b1, 1'b0);

  logic [6:1]               phase;
  logic                     capture_clk;
  logic                     partial_clk;
  logic                     product_clk;
  logic                     determinant_clk;
  logic                     job_clk;
  logic                     response_clk;
  logic                     output_clk;
  logic [13:0]              trace;
  logic [12:0]              magnitude_xy;
  logic [A_WIDTH-1:0]       operand_a;
  logic [B_WIDTH-1:0]       operand_b;
  logic [SUM_HIGH:SUM_LOW]     partial_sum;
  logic [CARRY_HIGH:CARRY_LOW] partial_carry;
  logic [PRODUCT_WIDTH-1:0] product;
  logic signed [25:0]       determinant;
  logic signed [19:0]       response;
  logic [39:0]              job_event;
  logic [15:0]              job_k;
  logic signed [15:0]       job_threshold;
  logic signed [15:0]       score;
  logic [56:0]              result;
  logic [56:0]              slot [SLOTS];
  logic [2:0]               write_pointer;
  logic [2:0]               read_pointer;
  logic [2:0]               slot_count;
  logic [3:0]               pending;
  logic                     result_write;
  logic                     result_taken;
  logic                     output_free;
  logic                     slot_read;
  logic                     bypass;
  logic                     output_load;
  logic                     slot_write;

  // Step the job through its phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'd0;
    end else begin
      phase <= {phase[5:1], tensor_valid};
    end
  end

  // Capture trace and cross magnitude
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (tensor_valid),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    trace <= {1'b0, sum_xx} + {1'b0, sum_yy};
    magnitude_xy <= 13'(sum_xy < 0 ? -sum_xy : sum_xy);
  end

  // Select the multiplier operands
  // Sxx Syy, trace squared, Sxy squared and K trace squared enter on four successive edges. Jobs arrive
  // at least five cycles apart, so two jobs never meet on the multiplier.
  always_comb begin
    operand_a = {A_WIDTH{tensor_valid}} & A_WIDTH'(sum_yy);
    operand_a = operand_a | ({A_WIDTH{phase[1]}} & A_WIDTH'(trace));
    operand_a = operand_a | ({A_WIDTH{phase[2]}} & A_WIDTH'(magnitude_xy));
    operand_a = operand_a | ({A_WIDTH{phase[3]}} & product[A_WIDTH-1:0]);
    operand_b = {B_WIDTH{tensor_valid}} & B_WIDTH'(sum_xx);
    operand_b = operand_b | ({B_WIDTH{phase[1]}} & B_WIDTH'(trace));
    operand_b = operand_b | ({B_WIDTH{phase[2]}} & B_WIDTH'(magnitude_xy));
    operand_b = operand_b | ({B_WIDTH{phase[3]}} & job_k);
  end

  // Form the partial products and reduce them three to two
  for (genvar level = 0; level <= TREE_DEPTH; level++) begin : g_level
    localparam int COUNT = operands_at(level);

    logic [PRODUCT_WIDTH-1:0] operand [COUNT];

    if (level == 0) begin : g_partial
      for (genvar row = 0; row < B_WIDTH; row++) begin : g_row
        assign operand[row] = {PRODUCT_WIDTH{operand_b[row]}} & (PRODUCT_WIDTH'(operand_a) << row);
      end
    end else begin : g_reduce
      localparam int ABOVE = operands_at(level - 1);
      localparam int ABOVE_GROUPS = ABOVE / 3;

      for (genvar group = 0; group < ABOVE_GROUPS; group++) begin : g_adder
        logic [PRODUCT_WIDTH-1:0] a;
        logic [PRODUCT_WIDTH-1:0] b;
        logic [PRODUCT_WIDTH-1:0] c;
        assign a = g_level[level-1].operand[3*group];
        assign b = g_level[level-1].operand[3*group + 1];
        assign c = g_level[level-1].operand[3*group + 2];
        assign operand[2*group] = a ^ b ^ c;
        assign operand[2*group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 3 * ABOVE_GROUPS; rest < ABOVE; rest++) begin : g_pass
        assign operand[rest - ABOVE_GROUPS] = g_level[level-1].operand[rest];
      end
    end
  end

  // Register the carry-save pair
  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (tensor_valid || phase[1] || phase[2] || phase[3]),
    .test_enable (test_mode),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum <= g_level[TREE_DEPTH].operand[0][SUM_HIGH:SUM_LOW];
    partial_carry <= g_level[TREE_DEPTH].operand[1][CARRY_HIGH:CARRY_LOW];
  end

  // Add the pair
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (|phase[4:1]),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= (PRODUCT_WIDTH'(partial_sum) << SUM_LOW) + (PRODUCT_WIDTH'(partial_carry) << CARRY_LOW);
  end

  // Sample K and THRESHOLD together once per job, so no event mixes old and new register bits.
  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (phase[2]),
    .test_enable (test_mode),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_event <= tensor_event;
    job_k <= cfg_k;
    job_threshold <= cfg_threshold;
  end

  // Keep Sxx Syy, then subtract Sxy squared
  clock_gate u_determinant_gate (
    .clk         (clk),
    .enable      (phase[2] || phase[4]),
    .test_enable (test_mode),
    .gated_clk   (determinant_clk)
  );

  always_ff @(posedge determinant_clk) begin
    if (phase[2]) begin
      determinant <= 26'(product[24:0]);
    end else begin
      determinant <= determinant - 26'(product[24:0]);
    end
  end

  // Subtract the scaled trace square and shift
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (phase[5]),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= 20'((28'(determinant) - 28'(product[PRODUCT_WIDTH-1:16])) >> 8);
  end

  // Saturate and compare
  always_comb begin
    if (!response[19] && response[18:15] != 4'h0) begin
      score = 16'sh7fff;
    end else if (response[19] && response[18:15] != 4'hf) begin
      score = 16'sh8000;
    end else begin
      score = response[15:0];
    end
    result = {score, score > job_threshold, job_event};
  end

  // Queue results behind the output register
  assign result_write = phase[6];
  assign result_taken = res_valid && res_ready;
  assign output_free = !res_valid || res_ready;
  assign slot_read = output_free && slot_count != 3'd0;
  assign bypass = output_free && slot_count == 3'd0 && result_write;
  assign output_load = slot_read || bypass;
  assign slot_write = result_write && !bypass;

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic        slot_clk;
    logic [56:0] entry;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write && write_pointer == 3'(index)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= result;
    end

    assign slot[index] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      slot_count <= 3'd0;
    end else begin
      if (slot_write) begin
        write_pointer <= write_pointer == 3'(SLOTS - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (slot_read) begin
        read_pointer <= read_pointer == 3'(SLOTS - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      slot_count <= slot_count + 3'(slot_write) - 3'(slot_read);
    end
  end

  // Load the output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= slot_read ? slot[read_pointer] : result;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= output_load || !output_free;
    end
  end

  // Count each job from its first issue until its result leaves, so every job in flight has a slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
    end else begin
      pending <= pending + 4'(job_start) - 4'(result_taken);
    end
  end

  assign score_room = pending < 4'(CAPACITY);

endmodule
