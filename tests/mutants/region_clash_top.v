// Region memory clash proof clock and reset

module region_clash_top (
  input        rst_n,
  input        captured_valid,
  input [39:0] captured_event
);

  reg clk = 1'b0;
  reg started = 1'b0;

  // Toggle the core clock every solver step
  always @($global_clock) begin
    clk <= !clk;
    started <= started || clk;
  end

  // Hold reset through the first clock edge
  always @*
    if (!started)
      assume (!rst_n);

  // Keep events on the sensor, as the readout macro does
  // The negative case drops this: rows 480 to 511 have no pointers and alias other regions' words.
`ifndef OFF_SENSOR
  always @*
    if (captured_valid)
      assume (captured_event[9:0] < 10'd640 && captured_event[18:10] < 9'd480);
`endif

  region_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .captured_valid (captured_valid),
    .captured_event (captured_event)
  );

endmodule
