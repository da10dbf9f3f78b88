// Four-state reset bench

`timescale 1ns / 1ps

module reset_tb;

  localparam realtime Half = 8.695ns / 2;
  localparam int CoreResetEdges = 4;
  localparam int AxiResetEdges = 4;
  localparam int ClearLimit = 700;
  localparam int KnownCycles = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         axi_phase = 1'b0;
  logic [19:0]  scan_out;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [63:0]  score_data;
  logic         score_valid;

  corner_detector dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_phase     (axi_phase),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'b0),
    .scan_out      (scan_out),
    .pixel_column  (640'b0),
    .s_axi_awaddr  (8'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (8'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .score_data    (score_data),
    .score_valid   (score_valid),
    .score_ready   (1'b0)
  );

  // The readout model sees this pin
  wire event_ready = dut.u_readout.event_ready;

  int failures = 0;
  string reported[string];

  // Report each signal's first fault only
  function automatic void fault(string name, int edge_number, string text);
    failures++;
    if (!reported.exists(name)) begin
      reported[name] = text;
      $display("reset-x: FAIL %s %s after core edge %0d", name, text, edge_number);
    end
  endfunction

  function automatic void known(string name, logic [63:0] value, int width, int edge_number);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if ($isunknown(value & mask))
      fault(name, edge_number, $sformatf("has unknown bits %h", value & mask));
  endfunction

  function automatic void low(string name, logic value, int edge_number);
    if (value !== 1'b0)
      fault(name, edge_number, $sformatf("is %b, not low, during its reset", value));
  endfunction

  int core_asserted = 0;
  int core_released = 0;
  int axi_asserted_edges = 0;
  int axi_low_edges = 0;
  int axi_edges_after_assert = 0;
  int axi_released = 0;
  int clear_done = 0;

  initial begin
    $display("reset-x: rst_n low for %0d core edges, axi_rst_n low for %0d AXI edges, registers from X",
             CoreResetEdges, AxiResetEdges);

    // Hold the design's assertions off until the synchronized core reset reaches its registers.
    // Before the second edge every register is X, and so is each invariant that the partitions assert.
    $assertoff(0, dut);

    for (int edge_number = 1; ; edge_number++) begin
      bit axi_edge;

      // Take a core edge; the AXI clock rises on it if axi_phase was high in the cycle before
      axi_edge = axi_phase;
      #Half clk = 1'b1;
      if (rst_n === 1'b0 && core_asserted == 0)
        core_asserted = edge_number;
      if (rst_n === 1'b1 && core_asserted != 0 && core_released == 0) begin
        core_released = edge_number;
        $display("reset-x: core reset seen low at edge %0d, high again at edge %0d", core_asserted, core_released);
      end
      if (axi_edge) begin
        if (axi_rst_n === 1'b0) begin
          axi_low_edges++;
          if (axi_asserted_edges == 0)
            axi_asserted_edges = edge_number;
        end else if (axi_asserted_edges != 0 && axi_released == 0) begin
          axi_released = edge_number;
          $display("reset-x: AXI reset seen low at edge %0d, high again at edge %0d", axi_asserted_edges,
                   axi_released);
        end
        if (axi_asserted_edges != 0)
          axi_edges_after_assert++;
      end
      #Half clk = 1'b0;
      if (core_asserted != 0 && edge_number == core_asserted + 1) begin
        $asserton(0, dut);
        $display("reset-x: design assertions on from edge %0d", edge_number + 1);
      end

      // Check the core's control outputs from the second edge after the reset is seen
      if (core_asserted != 0 && edge_number >= core_asserted + 2) begin
        known("score_valid", score_valid, 1, edge_number);
        known("event_ready", event_ready, 1, edge_number);
        if (core_released == 0) begin
          low("score_valid", score_valid, edge_number);
          low("event_ready", event_ready, edge_number);
        end
      end

      // Check the AXI outputs from the second AXI edge after the first one that sees the reset
      if (axi_edges_after_assert >= 3) begin
        known("s_axi_awready", s_axi_awready, 1, edge_number);
        known("s_axi_wready", s_axi_wready, 1, edge_number);
        known("s_axi_bvalid", s_axi_bvalid, 1, edge_number);
        known("s_axi_arready", s_axi_arready, 1, edge_number);
        known("s_axi_rvalid", s_axi_rvalid, 1, edge_number);
        if (axi_released == 0) begin
          low("s_axi_awready", s_axi_awready, edge_number);
          low("s_axi_wready", s_axi_wready, edge_number);
          low("s_axi_bvalid", s_axi_bvalid, edge_number);
          low("s_axi_arready", s_axi_arready, edge_number);
          low("s_axi_rvalid", s_axi_rvalid, edge_number);
        end
      end

      // Wait for the surface clear, then check every output port
      if (core_released != 0 && clear_done == 0 && event_ready === 1'b1) begin
        clear_done = edge_number;
        $display("reset-x: event_ready rose %0d core cycles after the core reset's release (interface: 514 to 520)",
                 clear_done - core_released);
      end
      if (clear_done != 0) begin
        known("scan_out", 64'(scan_out), 20, edge_number);
        known("s_axi_bresp", 64'(s_axi_bresp), 2, edge_number);
        known("s_axi_rdata", 64'(s_axi_rdata), 32, edge_number);
        known("s_axi_rresp", 64'(s_axi_rresp), 2, edge_number);
        known("score_data", score_data, 64, edge_number);
        if (edge_number >= clear_done + KnownCycles)
          break;
      end
      if (core_released != 0 && clear_done == 0 && edge_number > core_released + ClearLimit) begin
        fault("event_ready", edge_number, $sformatf("did not rise within %0d cycles of the release", ClearLimit));
        break;
      end
      if (edge_number % 100 == 0)
        $display("reset-x: edge %0d", edge_number);

      // Drive the next cycle: release each reset after its minimum length
      if (edge_number == CoreResetEdges)
        rst_n = 1'b1;
      if (axi_low_edges == AxiResetEdges)
        axi_rst_n = 1'b1;
      axi_phase = ~axi_phase;
    end

    if (failures != 0) begin
      $error("reset-x: FAIL, %0d faults on %0d signals", failures, reported.size());
    end else begin
      $display("reset-x: PASS, control outputs known from their reset and every output port known %0d cycles",
               KnownCycles);
    end
    $finish;
  end

endmodule
