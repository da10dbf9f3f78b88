// Event ingress

module event_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        event_valid,
  input  logic [39:0] event_data,
  output logic        event_ready,
  input  logic [3:0]  clear_done,
  output logic        clear_running,
  input  logic        slot_valid,
  input  logic        entry_valid,
  input  logic [3:0]  skid_free,
  output logic        captured_valid,
  output logic [39:0] captured_event
);

  logic       event_clk;
  logic       sampled_valid;
  logic       sampled_ready;
  logic       surface_cleared;
  logic       clear_settled;
  logic [2:0] in_flight;
  logic       credit;

  // Capture the macro's event
  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_ready),
    .test_enable (test_mode),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    captured_event <= event_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
      sampled_ready <= 1'b0;
    end else begin
      sampled_valid <= event_valid;
      sampled_ready <= event_ready;
    end
  end

  assign captured_valid = sampled_valid && sampled_ready;

  // Track the surface clear of every strip
  // STATUS takes a second stage so that it falls at the edge where event_ready rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surface_cleared <= 1'b0;
      clear_settled <= 1'b0;
    end else begin
      surface_cleared <= &clear_done;
      clear_settled <= surface_cleared;
    end
  end

  assign clear_running = !clear_settled;

  // Count events ahead of the skid buffer
  // The current event_ready counts as one more, since a transfer may complete at this edge.
  assign in_flight = 3'(captured_valid) + 3'(slot_valid) + 3'(entry_valid) + 3'(event_ready);

  // Grant one more only if the skid buffer can take it too
  assign credit = skid_free > {1'b0, in_flight};

  always_ff @(posedge clk) begin
    event_ready <= rst_n && surface_cleared && credit;
  end

endmodule
