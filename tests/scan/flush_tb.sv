// Scan flush bench

`timescale 1ns / 1ps

module flush_tb;

`ifdef FLUSH_TOP
  localparam int Chains = 20;
`else
  localparam int Chains = 4;
`endif

  logic              clk = 1'b0;
  logic              axi_phase = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  int unsigned cycles;
  string       trace_name;
  int          trace;
  logic [63:0] state [Chains];

`ifdef FLUSH_TOP
  corner_detector dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .axi_phase     (axi_phase),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pixel_column  ('0),
    .score_ready   (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_rready  (1'b0)
  );
`else
  corner_strip dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .msg_valid       (1'b0),
    .msg_job         (1'b0),
    .msg_event       ('0),
    .msg_clear_valid (1'b0),
    .msg_clear_x     ('0),
    .msg_clear_y     ('0),
    .msg_set_valid   (1'b0),
    .msg_set_x       ('0),
    .msg_set_y       ('0),
    .res_ready       (1'b0),
    .cfg_k           ('0),
    .cfg_threshold   ('0)
  );
`endif

  // Step each chain's own xorshift generator
  function automatic logic [63:0] next_state(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("flush: +cycles=N and +trace=FILE are required");
      $fatal(1);
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("flush: cannot write %s", trace_name);
      $fatal(1);
    end
    for (int chain = 0; chain < Chains; chain++)
      state[chain] = 64'h9e37_79b9_7f4a_7c15 * (chain + 1);
    $display("flush: %0d chains, %0d shift cycles", Chains, cycles);

    // Drive a new bit before each rising edge and read the outputs after it
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      #10 clk = 1'b1;
      axi_phase = ~axi_phase;
      #10 clk = 1'b0;
      $fdisplay(trace, "%0d %h %h", cycle, scan_in, scan_out);
      if (cycle % 250 == 249)
        $display("flush: %0d cycles shifted", cycle + 1);
    end
    $fclose(trace);
    $display("flush: done");
    $finish;
  end

endmodule
