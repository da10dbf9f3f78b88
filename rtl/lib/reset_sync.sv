// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // Sample the pin through two stages
  // The pin enters at D rather than at an asynchronous clear, so that assertion as well as release
  // reaches the design at a clock edge.
  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    second_stage <= first_stage;
  end

  // Bypass in scan modes
  assign sync_rst_n = test_mode ? async_rst_n : second_stage;

endmodule
