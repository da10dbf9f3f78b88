// Sobel gradient array

module sobel_array
  import corner_strip_pkg::SOBEL_POSITIONS;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            win_valid,
  output logic                            win_ready,
  input  logic [80:0]                     win_pixels,
  input  logic [39:0]                     win_event,
  input  logic                            score_room,
  output logic                            grad_valid,
  output logic [2:0]                      grad_cycle,
  output logic [SOBEL_POSITIONS-1:0][3:0] grad_x,
  output logic [SOBEL_POSITIONS-1:0][3:0] grad_y,
  output logic [39:0]                     sobel_event,
  output logic                            job_start
);

  localparam int WINDOW = 9;
  localparam int INTERIOR = 7;
  localparam int POSITIONS = INTERIOR * INTERIOR;
  localparam int ISSUE_CYCLES = (POSITIONS + SOBEL_POSITIONS - 1) / SOBEL_POSITIONS;
  localparam int LAST_CYCLE = ISSUE_CYCLES - 1;

  // Hold rows 1 to 8 only, because the first issue cycle reads its rows from the source.
  localparam int HELD_LSB = WINDOW * (SOBEL_POSITIONS / INTERIOR);

  logic [2:0]                       issue_cycle;
  logic                             idle;
  logic                             accept;
  logic                             issue;
  logic                             window_clk;
  logic                             grad_clk;
  logic [80:HELD_LSB]               held_pixels;
  logic [80:0]                      held_window;
  logic [SOBEL_POSITIONS-1:0][11:0] lane_taps;
  logic [SOBEL_POSITIONS-1:0][3:0]  next_grad_x;
  logic [SOBEL_POSITIONS-1:0][3:0]  next_grad_y;

  // Gather north and south rows, west and east columns
  function automatic logic [11:0] taps(input logic [80:0] pixels, input int position);
    logic [11:0] lines;
    int          top;
    int          left;
    top = WINDOW * (position / INTERIOR);
    left = position % INTERIOR;
    for (int k = 0; k < 3; k++) begin
      lines[k] = pixels[top + left + k];
      lines[3 + k] = pixels[top + 2*WINDOW + left + k];
      lines[6 + k] = pixels[top + k*WINDOW + left];
      lines[9 + k] = pixels[top + k*WINDOW + left + 2];
    end
    return lines;
  endfunction

  // Weigh two lines 1 2 1 and subtract
  function automatic logic [3:0] difference(input logic [2:0] plus, input logic [2:0] minus);
    logic [2:0] high;
    logic [2:0] low;
    high = {2'b0, plus[0]} + {1'b0, plus[1], 1'b0} + {2'b0, plus[2]};
    low = {2'b0, minus[0]} + {1'b0, minus[1], 1'b0} + {2'b0, minus[2]};
    return {1'b0, high} - {1'b0, low};
  endfunction

  // Accept a window when idle
  assign idle = issue_cycle == 3'd0;
  assign win_ready = idle && score_room;
  assign accept = win_valid && win_ready;
  assign issue = accept || !idle;
  assign job_start = grad_valid && grad_cycle == 3'd0;

  // Step through the issue cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_cycle <= 3'd0;
      grad_valid <= 1'b0;
    end else begin
      grad_valid <= issue;
      if (issue) begin
        issue_cycle <= issue_cycle == 3'(LAST_CYCLE) ? 3'd0 : issue_cycle + 3'd1;
      end
    end
  end

  // Hold the window and event
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    held_pixels <= win_pixels[80:HELD_LSB];
    sobel_event <= win_event;
  end

  assign held_window = {held_pixels, {HELD_LSB{1'b0}}};

  // Take the first taps straight from the source, so the first positions issue at the handshake edge.
  always_comb begin
    for (int lane = 0; lane < SOBEL_POSITIONS; lane++) begin
      lane_taps[lane] = 12'd0;
      if (idle) begin
        lane_taps[lane] = taps(win_pixels, lane);
      end
      for (int cycle = 1; cycle < ISSUE_CYCLES; cycle++) begin
        if (issue_cycle == 3'(cycle) && cycle * SOBEL_POSITIONS + lane < POSITIONS) begin
          lane_taps[lane] = taps(held_window, cycle * SOBEL_POSITIONS + lane);
        end
      end
      next_grad_x[lane] = difference(lane_taps[lane][11:9], lane_taps[lane][8:6]);
      next_grad_y[lane] = difference(lane_taps[lane][5:3], lane_taps[lane][2:0]);
    end
  end

  // Register the gradients
  clock_gate u_grad_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (grad_clk)
  );

  always_ff @(posedge grad_clk) begin
    grad_cycle <= issue_cycle;
    grad_x <= next_grad_x;
    grad_y <= next_grad_y;
  end

endmodule
