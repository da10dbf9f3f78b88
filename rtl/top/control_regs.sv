// Control registers

module control_regs (
  input  logic        clk,
  input  logic        axi_phase,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        clear_running,
  output logic [15:0] cfg_k,
  output logic [15:0] cfg_threshold
);

  localparam logic [5:0]  K_INDEX = 6'h00;
  localparam logic [5:0]  THRESHOLD_INDEX = 6'h01;
  localparam logic [5:0]  STATUS_INDEX = 6'h02;
  localparam logic [31:0] RESET_VALUE = {16'h0064, 16'h0A3D};

  logic        axi_enable;
  logic        axi_clk;
  logic        axi_reset_n;
  logic [5:0]  write_index;
  logic [5:0]  read_index;
  logic        write_accept;
  logic        write_done;
  logic        write_mapped;
  logic        read_accept;
  logic        read_done;
  logic        read_mapped;
  logic [15:0] read_value;
  logic        read_clk;
  logic        write_error;
  logic        read_error;
  logic [15:0] read_word;
  logic [3:0]  byte_write;
  logic [31:0] register_bytes;
  logic [21:0] unused_bits;

  // Open the gate in the cycle before each neighbour AXI edge
  // The enable takes the inverse of axi_phase: axi_phase high from E0 to E1 loads 0 at E1 and 1 at E2,
  // so the gate passes E3 and not E2, in step with the neighbour. It has no reset, so no reset moves the phase.
  always_ff @(posedge clk) begin
    axi_enable <= !axi_phase;
  end

  clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (axi_enable),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  // Synchronize the register reset on the AXI clock
  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .test_mode   (test_mode),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (axi_reset_n)
  );

  // Ignore address bits [1:0], the upper data bytes and their strobes
  assign unused_bits = {s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:16], s_axi_wstrb[3:2]};

  // Decode word addresses
  assign write_index = s_axi_awaddr[7:2];
  assign read_index = s_axi_araddr[7:2];
  assign write_mapped = write_index == K_INDEX || write_index == THRESHOLD_INDEX || write_index == STATUS_INDEX;
  assign read_mapped = read_index == K_INDEX || read_index == THRESHOLD_INDEX || read_index == STATUS_INDEX;

  // Accept address and data together, none while a response is pending
  assign write_accept = s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !s_axi_awready;
  assign write_done = s_axi_awready && s_axi_awvalid && s_axi_wready && s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      s_axi_awready <= write_accept;
      s_axi_wready <= write_accept;
      if (write_done) begin
        s_axi_bvalid <= 1'b1;
        write_error <= !write_mapped;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};

  // Write K and THRESHOLD bytes, one clock gate each
  assign byte_write[0] = write_done && write_index == K_INDEX && s_axi_wstrb[0];
  assign byte_write[1] = write_done && write_index == K_INDEX && s_axi_wstrb[1];
  assign byte_write[2] = write_done && write_index == THRESHOLD_INDEX && s_axi_wstrb[0];
  assign byte_write[3] = write_done && write_index == THRESHOLD_INDEX && s_axi_wstrb[1];

  for (genvar index = 0; index < 4; index++) begin : g_byte
    logic       byte_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk         (axi_clk),
      .enable      (byte_write[index] || !axi_reset_n),
      .test_enable (test_mode),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= axi_reset_n ? s_axi_wdata[8*(index%2) +: 8] : RESET_VALUE[8*index +: 8];
    end

    assign register_bytes[8*index +: 8] = value;
  end

  assign cfg_k = register_bytes[15:0];
  assign cfg_threshold = register_bytes[31:16];

  // Accept a read address, none while read data is pending
  assign read_accept = s_axi_arvalid && !s_axi_rvalid && !s_axi_arready;
  assign read_done = s_axi_arready && s_axi_arvalid;

  always_comb begin
    case (read_index)
      K_INDEX: read_value = cfg_k;
      THRESHOLD_INDEX: read_value = cfg_threshold;
      STATUS_INDEX: read_value = {15'b0, clear_running};
      default: read_value = 16'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      s_axi_arready <= read_accept;
      if (read_done) begin
        s_axi_rvalid <= 1'b1;
        read_error <= !read_mapped;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Capture read data at the handshake edge, before a write of that edge lands
  clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_done || !axi_reset_n),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= axi_reset_n ? read_value : 16'b0;
  end

  // Tie the upper data bits and the low response bit
  assign s_axi_rdata = {16'b0, read_word};
  assign s_axi_rresp = {read_error, 1'b0};

endmodule
