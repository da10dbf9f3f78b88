// Structure tensor accumulator

module tensor_accumulator
  import corner_strip_pkg::SOBEL_POSITIONS;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            grad_valid,
  input  logic [2:0]                      grad_cycle,
  input  logic [SOBEL_POSITIONS-1:0][3:0] grad_x,
  input  logic [SOBEL_POSITIONS-1:0][3:0] grad_y,
  input  logic [39:0]                     sobel_event,
  output logic                            tensor_valid,
  output logic [12:0]                     sum_xx,
  output logic [12:0]                     sum_yy,
  output logic signed [13:0]              sum_xy,
  output logic [39:0]                     tensor_event
);

  localparam int INTERIOR = 7;
  localparam int POSITIONS = INTERIOR * INTERIOR;
  localparam int ISSUE_CYCLES = (POSITIONS + SOBEL_POSITIONS - 1) / SOBEL_POSITIONS;
  localparam int LAST_CYCLE = ISSUE_CYCLES - 1;

  // Weigh an interior offset, zero outside
  function automatic int gauss(input int offset);
    if (offset < 0 || offset >= INTERIOR) begin
      return 0;
    end
    return offset < 4 ? offset + 1 : INTERIOR - offset;
  endfunction

  function automatic int position_row(input int cycle, input int lane);
    return (cycle * SOBEL_POSITIONS + lane) / INTERIOR;
  endfunction

  function automatic int position_column(input int cycle, input int lane);
    return (cycle * SOBEL_POSITIONS + lane) % INTERIOR;
  endfunction

  // Above seven positions an issue cycle reaches into two or three rows, each with its own weight.
  function automatic int row_span();
    int span;
    span = 1;
    for (int cycle = 0; cycle < ISSUE_CYCLES; cycle++) begin
      int rows;
      rows = position_row(cycle, SOBEL_POSITIONS - 1) - position_row(cycle, 0) + 1;
      span = rows > span ? rows : span;
    end
    return span;
  endfunction

  localparam int ROW_SPAN = row_span();

  logic                    row_clk;
  logic                    sum_clk;
  logic                    event_clk;
  logic                    row_valid;
  logic [2:0]              row_cycle;
  logic [2:0]              column_weight [SOBEL_POSITIONS];
  logic [1:0]              row_offset [SOBEL_POSITIONS];
  logic [6:0]              weighted_xx [SOBEL_POSITIONS];
  logic [6:0]              weighted_yy [SOBEL_POSITIONS];
  logic signed [7:0]       weighted_xy [SOBEL_POSITIONS];
  logic [8:0]              next_row_xx [ROW_SPAN];
  logic [8:0]              next_row_yy [ROW_SPAN];
  logic signed [9:0]       next_row_xy [ROW_SPAN];
  logic [8:0]              row_xx [ROW_SPAN];
  logic [8:0]              row_yy [ROW_SPAN];
  logic signed [9:0]       row_xy [ROW_SPAN];
  logic [2:0]              row_weight [ROW_SPAN];
  logic [12:0]             next_sum_xx;
  logic [12:0]             next_sum_yy;
  logic signed [13:0]      next_sum_xy;

  // Look up the column weight and row of each lane
  always_comb begin
    for (int lane = 0; lane < SOBEL_POSITIONS; lane++) begin
      column_weight[lane] = 3'(gauss(position_column(0, lane)));
      row_offset[lane] = 2'(position_row(0, lane));
      for (int cycle = 1; cycle < ISSUE_CYCLES; cycle++) begin
        if (grad_cycle == 3'(cycle)) begin
          column_weight[lane] = 3'(gauss(position_column(cycle, lane)));
          row_offset[lane] = 2'(position_row(cycle, lane) - position_row(cycle, 0));
        end
      end
    end
  end

  // Form the weighted gradient products
  always_comb begin
    for (int lane = 0; lane < SOBEL_POSITIONS; lane++) begin
      logic signed [3:0] gx;
      logic signed [3:0] gy;
      logic        [4:0] square_x;
      logic        [4:0] square_y;
      logic signed [5:0] product_xy;
      gx = signed'(grad_x[lane]);
      gy = signed'(grad_y[lane]);
      square_x = 5'(gx * gx);
      square_y = 5'(gy * gy);
      product_xy = 6'(gx * gy);
      weighted_xx[lane] = 7'(square_x * column_weight[lane]);
      weighted_yy[lane] = 7'(square_y * column_weight[lane]);
      weighted_xy[lane] = 8'(product_xy * signed'({1'b0, column_weight[lane]}));
    end
  end

  // Sum the lanes of each row
  always_comb begin
    for (int offset = 0; offset < ROW_SPAN; offset++) begin
      next_row_xx[offset] = 9'd0;
      next_row_yy[offset] = 9'd0;
      next_row_xy[offset] = 10'sd0;
      for (int lane = 0; lane < SOBEL_POSITIONS; lane++) begin
        if (row_offset[lane] == 2'(offset)) begin
          next_row_xx[offset] = next_row_xx[offset] + 9'(weighted_xx[lane]);
          next_row_yy[offset] = next_row_yy[offset] + 9'(weighted_yy[lane]);
          next_row_xy[offset] = next_row_xy[offset] + 10'(weighted_xy[lane]);
        end
      end
    end
  end

  // Register the row sums
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (grad_valid),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_cycle <= grad_cycle;
    row_xx <= next_row_xx;
    row_yy <= next_row_yy;
    row_xy <= next_row_xy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      tensor_valid <= 1'b0;
    end else begin
      row_valid <= grad_valid;
      tensor_valid <= row_valid && row_cycle == 3'(LAST_CYCLE);
    end
  end

  // Weight the row sums and accumulate
  always_comb begin
    for (int offset = 0; offset < ROW_SPAN; offset++) begin
      row_weight[offset] = 3'(gauss(offset));
      for (int cycle = 1; cycle < ISSUE_CYCLES; cycle++) begin
        if (row_cycle == 3'(cycle)) begin
          row_weight[offset] = 3'(gauss(position_row(cycle, 0) + offset));
        end
      end
    end
    next_sum_xx = 13'd0;
    next_sum_yy = 13'd0;
    next_sum_xy = 14'sd0;
    if (row_cycle != 3'd0) begin
      next_sum_xx = sum_xx;
      next_sum_yy = sum_yy;
      next_sum_xy = sum_xy;
    end
    for (int offset = 0; offset < ROW_SPAN; offset++) begin
      next_sum_xx = next_sum_xx + 13'(row_xx[offset] * row_weight[offset]);
      next_sum_yy = next_sum_yy + 13'(row_yy[offset] * row_weight[offset]);
      next_sum_xy = next_sum_xy + 14'(row_xy[offset] * signed'({1'b0, row_weight[offset]}));
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_xx <= next_sum_xx;
    sum_yy <= next_sum_yy;
    sum_xy <= next_sum_xy;
  end

  // Keep the event past the last row
  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (grad_valid && grad_cycle == 3'(LAST_CYCLE)),
    .test_enable (test_mode),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    tensor_event <= sobel_event;
  end

endmodule
