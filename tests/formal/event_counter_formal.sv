// Event and corner count proof bench

module event_counter_formal (
  input logic        clk,
  input logic        rst_n,
  input logic        score_valid,
  input logic        score_ready,
  input logic        corner,
  input logic        axi_phase,
  input logic        axi_rst_n,
  input logic [7:0]  s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_bready,
  input logic [7:0]  s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_rready,
  input logic        clear_running
);

  localparam logic [5:0] EVENTS_INDEX  = 6'h03;
  localparam logic [5:0] CORNERS_INDEX = 6'h04;

  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [31:0] event_count;
  logic [31:0] corner_count;
  logic        count_clear;

  event_counter u_counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .score_valid  (score_valid),
    .score_ready  (score_ready),
    .corner       (corner),
    .count_clear  (count_clear),
    .event_count  (event_count),
    .corner_count (corner_count)
  );

  control_regs u_regs (
    .clk           (clk),
    .axi_phase     (axi_phase),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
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
    .clear_running (clear_running),
    .event_count   (event_count),
    .corner_count  (corner_count),
    .cfg_k         (),
    .cfg_threshold (),
    .count_clear   (count_clear)
  );

  logic        delivered;
  logic        corner_delivered;
  logic        write_taken;
  logic        read_taken;
  logic        stepped = 1'b0;
  logic        phase_last;
  logic [31:0] next_events;
  logic [31:0] next_corners;
  logic [1:0]  axi_edges = 2'd0;
  logic        settled = 1'b0;
  logic        reset_first;
  logic        reset_second;
  logic        clear_held;
  logic        clear_due;
  logic [31:0] snapshot;
  logic        read_known;
  logic [31:0] read_expected;

  assign delivered        = score_valid && score_ready;
  assign corner_delivered = delivered && corner;
  assign write_taken      = reset_second && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
  assign read_taken       = reset_second && s_axi_arvalid && s_axi_arready;

  // Keep axi_phase alternating in every core cycle
  always_comb
    if (stepped)
      assume (axi_phase != phase_last);

  // Apply the counting rules to the present counts
  always_ff @(posedge clk) begin
    stepped      <= 1'b1;
    phase_last   <= axi_phase;
    next_events  <= !rst_n ? 32'd0 : (count_clear ? 32'(delivered) : event_count + 32'(delivered));
    next_corners <= !rst_n ? 32'd0 : (count_clear ? 32'(corner_delivered) : corner_count + 32'(corner_delivered));
    clear_due    <= 1'b0;

    // Step the register side at the AXI edges, those that end a core cycle with axi_phase high
    // The gate's enable has no reset and is first loaded at the first core edge, so edges count from the second.
    if (axi_phase && stepped) begin
      reset_first  <= axi_rst_n;
      reset_second <= reset_first;
      if (axi_edges != 2'd2)
        axi_edges <= axi_edges + 2'd1;
      if (axi_edges == 2'd2 && !reset_second)
        settled <= 1'b1;

      clear_held <= write_taken && s_axi_awaddr[7:2] == EVENTS_INDEX;
      clear_due  <= write_taken && s_axi_awaddr[7:2] == EVENTS_INDEX;

      if (!reset_second) begin
        snapshot   <= 32'd0;
        read_known <= 1'b0;
      end else if (read_taken) begin
        read_known    <= s_axi_araddr[7:2] == EVENTS_INDEX || s_axi_araddr[7:2] == CORNERS_INDEX;
        read_expected <= s_axi_araddr[7:2] == EVENTS_INDEX ? event_count : snapshot;
        if (s_axi_araddr[7:2] == EVENTS_INDEX)
          snapshot <= corner_count;
      end
    end
  end

  always_comb begin
    if (stepped) begin
      // Check every bit of both counts after each core edge
      events_follow_rules: assert (event_count == next_events);
      corners_follow_rules: assert (corner_count == next_corners);

      // Check the clear at the first core edge after its handshake only
      if (settled)
        clear_at_next_edge: assert (count_clear == clear_due);

      // Check that EVENTS returns the count at its handshake, and CORNERS the corner count of the last EVENTS read
      if (settled && s_axi_rvalid && read_known)
        read_returns_count: assert (s_axi_rdata == read_expected);

      // Tie the bench's registers to the RTL's once a register reset has reached both
      // The induction needs these, because a stale snapshot or read word shows at the ports only when a later
      // read returns it.
      enable_in_step: assert (u_regs.axi_enable == !phase_last);
      if (settled) begin
        reset_in_step: assert (u_regs.u_axi_reset.first_stage == reset_first
                               && u_regs.u_axi_reset.second_stage == reset_second);
        clear_in_step: assert (u_regs.clear_pending == clear_held);
        snapshot_in_step: assert (u_regs.corner_snapshot == snapshot);
        read_in_step: assert (!read_known || u_regs.read_word == read_expected);
      end

      // Reach a wrap, a clear with a delivery and a count read with its top bit set
      count_wraps: cover (rst_n && !count_clear && delivered && event_count == 32'hFFFF_FFFF);
      clear_with_delivery: cover (settled && count_clear && delivered);
      count_read_top_bit: cover (settled && s_axi_rvalid && read_known && s_axi_rdata[31]);
    end
  end

endmodule
