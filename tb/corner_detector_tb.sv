// Corner detector bench

`timescale 1ns/1ps

module corner_detector_tb;

  import corner_model_pkg::*;
  import bench_pkg::*;
  import corner_tests_pkg::*;

  // Accept event_ready first seen high 514 to 521 edges after the release: a register that rises at edge
  // 520 is first sampled high one edge later
  localparam int CLEAR_FIRST = 514;
  localparam int CLEAR_LAST  = 521;

  // Ports
  logic         clk          = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;
  logic         test_mode    = 1'b0;
  logic         scan_en      = 1'b0;
  logic [19:0]  scan_in      = '0;
  logic [19:0]  scan_out;
  logic         axi_phase    = 1'b0;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [63:0]  score_data;
  logic         score_valid;
  logic         score_ready  = 1'b0;
  logic [639:0] pixel_column = '0;

  // Neighbour's AXI clock, modelled from axi_phase
  logic master_clk = 1'b0;

  corner_detector dut (
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .axi_phase     (axi_phase),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .score_data    (score_data),
    .score_valid   (score_valid),
    .score_ready   (score_ready),
    .clk           (clk),
    .pixel_column  (pixel_column)
  );

  axi_lite_master u_master (
    .clk        (clk),
    .master_clk (master_clk),
    .axi_phase  (axi_phase),
    .axi_rst_n  (axi_rst_n),
    .awaddr     (s_axi_awaddr),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .bresp      (s_axi_bresp),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .araddr     (s_axi_araddr),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready)
  );

  longint watchdog_limit = 200000;

  assign rst_n     = core_reset_pin;
  assign axi_rst_n = axi_reset_pin;

  // Toggle the core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Count the edge, raise the master clock and sample the outputs before any other bench process wakes
  logic        sample_valid = 1'b0;
  logic        sample_ready = 1'b0;
  logic [63:0] sample_data  = '0;
  logic [3:0]  reset_pins = 4'b1111;

  always @(posedge clk) begin
    cycle++;
    master_edge  = axi_phase;
    master_clk   = axi_phase;
    master_clock = axi_phase;
    sample_valid = score_valid;
    sample_ready = score_ready;
    sample_data  = score_data;
    reset_pins   = {reset_pins[2:0], rst_n};
    checked      = 1'b0;
  end

  always @(negedge clk) begin
    master_clk   = 1'b0;
    master_clock = 1'b0;
    axi_phase   <= ~axi_phase;
  end

  // Check the ports and the scored words at each core edge
  bit          checks_on     = 1'b0;
  bit          flushed       = 1'b0;
  logic        last_valid    = 1'b0;
  logic        last_ready    = 1'b0;
  logic [63:0] last_data     = '0;
  bit          latency_armed = 1'b0;
  longint      quiet_edges   = 0;
  longint      stuck_edges   = 0;

  function automatic void check_edge();
    longint                   edge_now;
    bit                       held;
    bit                       delivered;
    bit                       taken;
    readout_pkg::acceptance_t item;
    scored_t                  word;

    edge_now  = cycle;
    held      = (reset_pins[3] === 1'b0);
    delivered = 1'b0;
    taken     = 1'b0;

    // Follow the core reset pin
    if (reset_pins[0] === 1'b0 && reset_pins[1] !== 1'b0) begin
      core_reset_edge = edge_now;
      clear_done_edge = -1;
      clear_running   = 1'b0;
    end
    if (reset_pins[0] === 1'b1 && reset_pins[1] === 1'b0) begin
      release_edge  = edge_now;
      clear_running = 1'b1;
    end

    // Find the end of the surface clear
    if (clear_running && !held) begin
      if (readout_pkg::ready_sampled === 1'b1) begin
        clear_running   = 1'b0;
        clear_done_edge = edge_now;
        if (edge_now - release_edge < CLEAR_FIRST || edge_now - release_edge > CLEAR_LAST)
          fail($sformatf("event_ready first high %0d edges after the core reset release, expected %0d to %0d",
                         edge_now - release_edge, CLEAR_FIRST, CLEAR_LAST));
        else
          note($sformatf("event_ready first high %0d edges after the core reset release",
                         edge_now - release_edge));
      end else if (edge_now - release_edge > CLEAR_LAST) begin
        clear_running = 1'b0;
        fail($sformatf("event_ready still low %0d edges after the core reset release", edge_now - release_edge));
      end
    end

    // Take accepted events into the model
    apply_option_log(edge_now, 1'b0);
    while (readout_pkg::accepted.size() > 0) begin
      item = readout_pkg::accepted.pop_front();
      if (held)
        fail($sformatf("event accepted at edge %0d while the core is in reset", item.edge_number));
      else if (clear_running)
        fail($sformatf("event accepted at edge %0d before the surface clear ended", item.edge_number));
      accept_event(item.data, item.edge_number);
      last_accept_edge = item.edge_number;
      latency_armed    = 1'b1;
      taken            = 1'b1;
    end
    apply_option_log(edge_now, 1'b1);

    // The pin sampled low three edges ago has reset the outputs seen now, from power-up on
    if (held) begin
      if (sample_valid !== 1'b0)
        fail("score_valid is not low while the core is in reset");
      if (readout_pkg::ready_sampled !== 1'b0)
        fail("event_ready is not low while the core is in reset");
      if (!flushed && checks_on)
        note($sformatf("core reset: %0d words in flight dropped", pending.size()));
      if (!flushed)
        core_reset_flush();
      flushed   = 1'b1;
      checks_on = 1'b1;
    end else if (checks_on) begin
      flushed = 1'b0;

      if ($isunknown(sample_valid) || $isunknown(readout_pkg::ready_sampled))
        fail("score_valid or event_ready is unknown");

      // Hold a word until it is taken
      if (last_valid === 1'b1 && last_ready !== 1'b1 && (sample_valid !== 1'b1 || sample_data !== last_data))
        fail($sformatf("score_valid or score_data changed before delivery: %s became %s",
                       describe(last_data), describe(sample_data)));

      if (sample_valid === 1'b1) begin
        if ($isunknown(sample_data))
          fail($sformatf("score_data has unknown bits: %h", sample_data));
        if (latency_armed) begin
          latency_last  = edge_now - 1 - last_accept_edge;
          latency_armed = 1'b0;
        end
        if (sample_ready === 1'b1) begin
          word = scored_t'(sample_data);
          if (tracked_strip >= 0 && strip_of(int'(word.event_data.x)) == tracked_strip)
            strip_deliveries.push_back(edge_now);
          deliver_word(sample_data, edge_now);
          delivered = 1'b1;
          if (delivered_count % 1000 == 0)
            note($sformatf("%0d words delivered and checked", delivered_count));
        end else if (pending.size() == 0) begin
          fail("score_valid is high with no event in flight");
        end
      end

      // Catch a block that stops moving
      if (!clear_running) begin
          if (delivered || pending.size() == 0)
          quiet_edges = 0;
        else if (sample_ready === 1'b1)
          quiet_edges++;
        if (quiet_edges > 3000) begin
          fail("no word delivered for 3000 edges with score_ready high and events in flight");
          quiet_edges = 0;
        end
        if (taken || readout_pkg::valid_sampled !== 1'b1 || sample_ready !== 1'b1)
          stuck_edges = 0;
        else
          stuck_edges++;
        if (stuck_edges > 3000) begin
          fail("event_ready stayed low for 3000 edges with an event waiting and score_ready high");
          stuck_edges = 0;
        end
      end
    end

    last_valid = sample_valid;
    last_ready = sample_ready;
    last_data  = sample_data;

    if (edge_now > watchdog_limit) begin
      $display("[%0d] ERROR watchdog: the run did not end within %0d edges", edge_now, watchdog_limit);
      $display("BENCH FAIL: watchdog after %0d edges", watchdog_limit);
      $finish;
    end
  endfunction

  always @(negedge clk) begin
    check_edge();

    // Drive score_ready for the next edge
    case (ready_mode)
      READY_HIGH: score_ready <= 1'b1;
      READY_LOW:  score_ready <= 1'b0;
      default:    score_ready <= random_percent(ready_percent);
    endcase
    checked = 1'b1;
  end

  // Run one test
  initial begin
    corner_tests tests;
    int          phase;
    string       test_name;
    int unsigned seed;

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    model = new();
    reset_options();
    clear_counters();

    // Give the phase run the other phase, and the random runs the phase of their seed
    phase = (test_name == "axi_phase") ? 1 : (test_name == "random" ? int'(seed % 2) : 0);
    void'($value$plusargs("axi_phase=%d", phase));
    axi_phase = phase[0];

    case (test_name)
      "resets":   watchdog_limit = 60000;
      "workload": watchdog_limit = 40000;
      default:    watchdog_limit = 30000;
    endcase
    note($sformatf("test %s, seed %0d, period %.3f ns, watchdog at %0d edges", test_name, seed, period_ns,
                   watchdog_limit));

    tests       = new();
    tests.seed  = seed;
    tests.phase = phase[0];
    tests.run(test_name);

    note($sformatf("%0d events accepted, %0d words checked", accepted_count, delivered_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
