// Event egress

module event_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        merge_valid,
  input  logic [63:0] merge_data,
  output logic        egress_busy,
  output logic        score_valid,
  output logic [63:0] score_data,
  input  logic        score_ready
);

  logic        output_free;
  logic        output_load;
  logic        output_clk;
  logic        spare_valid;
  logic        spare_load;
  logic        spare_clk;
  logic [63:0] spare_data;

  // Load the output register at the south pins
  assign output_free = !score_valid || score_ready;
  assign output_load = output_free && (spare_valid || merge_valid);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      score_data <= 64'b0;
    end else if (spare_valid) begin
      score_data <= spare_data;
    end else begin
      score_data <= merge_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else if (output_free) begin
      score_valid <= spare_valid || merge_valid;
    end
  end

  // Park a word that meets a stalled output
  // It keeps the merge's ready free of score_ready, which arrives late from the pins.
  assign spare_load = merge_valid && !output_free;

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= merge_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (output_free) begin
      spare_valid <= 1'b0;
    end else if (merge_valid) begin
      spare_valid <= 1'b1;
    end
  end

  assign egress_busy = spare_valid;

endmodule
