// Event and corner count proof clock

module event_counter_top (
  input        rst_n,
  input        score_valid,
  input        score_ready,
  input        corner,
  input        axi_phase,
  input        axi_rst_n,
  input [7:0]  s_axi_awaddr,
  input        s_axi_awvalid,
  input [31:0] s_axi_wdata,
  input [3:0]  s_axi_wstrb,
  input        s_axi_wvalid,
  input        s_axi_bready,
  input [7:0]  s_axi_araddr,
  input        s_axi_arvalid,
  input        s_axi_rready,
  input        clear_running
);

  reg clk = 1'b0;

  // Toggle the core clock every solver step
  always @($global_clock)
    clk <= !clk;

  event_counter_formal u_bench (
    .clk           (clk),
    .rst_n         (rst_n),
    .score_valid   (score_valid),
    .score_ready   (score_ready),
    .corner        (corner),
    .axi_phase     (axi_phase),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_rready  (s_axi_rready),
    .clear_running (clear_running)
  );

endmodule
