// AXI4-Lite master and register reference

`timescale 1ns/1ps

module axi_lite_master (
  input  logic        clk,
  input  logic        master_clk,
  input  logic        axi_phase,
  input  logic        axi_rst_n,
  output logic [7:0]  awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [7:0]  araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import corner_model_pkg::*;
  import bench_pkg::*;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int TIMEOUT_EDGES = 2000;

  typedef enum int {TARGET_K, TARGET_THRESHOLD, TARGET_STATUS, TARGET_NONE} target_t;

  // Register contents as the slave must hold them
  logic [15:0] k_value         = K_RESET;
  logic [15:0] threshold_value = THRESHOLD_RESET;

  // Slave outputs expected at the next master edge
  logic        expect_ready_write;
  logic        expect_ready_read;
  logic        expect_bvalid;
  logic [1:0]  expect_bresp;
  logic        expect_rvalid;
  logic [1:0]  expect_rresp;
  logic [31:0] expect_rdata;
  bit          expect_reset       = 1'b0;
  bit          either_ready_write = 1'b0;
  bit          either_ready_read  = 1'b0;
  bit          status_read        = 1'b0;
  bit          status_seen        = 1'b0;
  logic        status_value       = 1'b0;
  bit          early_ready_noted  = 1'b0;
  longint      read_edge;
  target_t     write_target;

  // Reset pin at the last two master edges, for the two-stage synchronizer
  // A count of the samples marks the history as unknown at power-up. An X start value would not, because
  // runs from random starts may replace it with 0 or 1.
  logic pin_last     = 1'b1;
  logic pin_before   = 1'b1;
  int   pins_sampled = 0;
  bit   held_last    = 1'b0;
  bit   checking     = 1'b0;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  function automatic target_t decode(logic [7:0] address);
    case (address[7:2])
      6'd0:    return TARGET_K;
      6'd1:    return TARGET_THRESHOLD;
      6'd2:    return TARGET_STATUS;
      default: return TARGET_NONE;
    endcase
  endfunction

  function automatic logic [15:0] merge_bytes(logic [15:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [15:0] value;
    value = old_value;
    if (strobe[0])
      value[7:0] = data[7:0];
    if (strobe[1])
      value[15:8] = data[15:8];
    return value;
  endfunction

  function automatic void compare(string name, logic observed, logic expected);
    if (observed !== expected)
      fail($sformatf("AXI %s is %b at the master's edge, expected %b", name, observed, expected));
  endfunction

  // Check the slave against the reference, then step the reference
  always @(posedge master_clk) begin
    bit held;
    bit write_handshake;
    bit read_handshake;
    bit response_handshake;
    bit data_handshake;
    bit strict_ready;
    bit lenient_ready;
    bit bvalid_before;
    bit rvalid_before;

    if (checking) begin
      // Take either reading of a request seen at the response handshake edge
      if (either_ready_write && awready === 1'b1 && wready === 1'b1) begin
        expect_ready_write = 1'b1;
        if (!early_ready_noted)
          note("AXI write taken one cycle after the previous write's response handshake");
        early_ready_noted = 1'b1;
      end
      if (either_ready_read && arready === 1'b1) begin
        expect_ready_read = 1'b1;
        if (!early_ready_noted)
          note("AXI read taken one cycle after the previous read's data handshake");
        early_ready_noted = 1'b1;
      end

      compare("awready", awready, expect_ready_write);
      compare("wready", wready, expect_ready_write);
      compare("bvalid", bvalid, expect_bvalid);
      compare("arready", arready, expect_ready_read);
      compare("rvalid", rvalid, expect_rvalid);
      if (expect_reset && {bresp, rresp, rdata} !== '0)
        fail($sformatf("AXI bresp %b, rresp %b and rdata %h are not all 0 during the register reset",
                       bresp, rresp, rdata));
      if (expect_bvalid && bresp !== expect_bresp)
        fail($sformatf("AXI bresp is %b, expected %b", bresp, expect_bresp));
      if (expect_rvalid && rresp !== expect_rresp)
        fail($sformatf("AXI rresp is %b, expected %b", rresp, expect_rresp));
      if (expect_rvalid && !status_read && rdata !== expect_rdata)
        fail($sformatf("AXI rdata is %h, expected %h (read at edge %0d)", rdata, expect_rdata, read_edge));
      if (expect_rvalid && status_read) begin
        if (rdata[31:1] !== '0 || (status_seen && rdata[0] !== status_value))
          fail($sformatf("AXI STATUS reads %h, bits 31 to 1 must be 0 and bit 0 must hold", rdata));
        else if (!status_seen)
          check_status(read_edge, rdata[0]);
        status_seen  = 1'b1;
        status_value = rdata[0];
      end
    end

    // Start checking once a sampled reset has reached the registers
    held     = pins_sampled >= 2 && pin_before !== 1'b1;
    checking = checking || (pins_sampled >= 2 && pin_before === 1'b0);

    // Sample the pin as the synchronizer does
    // The gate's enable has no reset and is first loaded at core edge 1, so the block's AXI clock may or may
    // not rise there. A master edge at core edge 1 is therefore not taken as a sample of the pin.
    if (cycle > 1) begin
      pin_before = pin_last;
      pin_last   = axi_rst_n;
      if (pins_sampled < 2)
        pins_sampled++;
    end

    if (held) begin
      // Reset the registers through D, at one edge
      if (!held_last) begin
        k_value         = K_RESET;
        threshold_value = THRESHOLD_RESET;
        record_change(REG_K, K_RESET, 1'b0);
        record_change(REG_THRESHOLD, THRESHOLD_RESET, 1'b0);
        record_change(REG_K, K_RESET, 1'b1);
        record_change(REG_THRESHOLD, THRESHOLD_RESET, 1'b1);
      end
      expect_ready_write = 1'b0;
      expect_ready_read  = 1'b0;
      expect_bvalid      = 1'b0;
      expect_rvalid      = 1'b0;
      either_ready_write = 1'b0;
      either_ready_read  = 1'b0;
      expect_reset       = 1'b1;
    end else if (checking) begin
      expect_reset       = 1'b0;
      bvalid_before      = expect_bvalid;
      rvalid_before      = expect_rvalid;
      write_handshake    = expect_ready_write && awvalid === 1'b1 && wvalid === 1'b1;
      response_handshake = expect_bvalid && bready === 1'b1;
      read_handshake     = expect_ready_read && arvalid === 1'b1;
      data_handshake     = expect_rvalid && rready === 1'b1;

      // Sample the read data before this edge's write
      if (read_handshake) begin
        expect_rvalid = 1'b1;
        expect_rresp  = OKAY;
        status_read   = 1'b0;
        status_seen   = 1'b0;
        read_edge     = cycle;
        case (decode(araddr))
          TARGET_K:         expect_rdata = {16'd0, k_value};
          TARGET_THRESHOLD: expect_rdata = {16'd0, threshold_value};
          TARGET_STATUS:    status_read  = 1'b1;
          default: begin
            expect_rdata = '0;
            expect_rresp = SLVERR;
          end
        endcase
      end else if (data_handshake) begin
        expect_rvalid = 1'b0;
      end

      // Take the write and open its response
      if (write_handshake) begin
        write_target  = decode(awaddr);
        expect_bvalid = 1'b1;
        expect_bresp  = (write_target == TARGET_NONE) ? SLVERR : OKAY;
        if (write_target == TARGET_K) begin
          k_value = merge_bytes(k_value, wdata, wstrb);
          record_change(REG_K, k_value, 1'b0);
        end else if (write_target == TARGET_THRESHOLD) begin
          threshold_value = merge_bytes(threshold_value, wdata, wstrb);
          record_change(REG_THRESHOLD, threshold_value, 1'b0);
        end
      end else if (response_handshake) begin
        expect_bvalid = 1'b0;
        if (write_target == TARGET_K)
          record_change(REG_K, k_value, 1'b1);
        else if (write_target == TARGET_THRESHOLD)
          record_change(REG_THRESHOLD, threshold_value, 1'b1);
      end

      // Raise ready for one cycle after a request is seen with nothing pending
      strict_ready       = !expect_ready_write && awvalid === 1'b1 && wvalid === 1'b1 && !bvalid_before
                           && !write_handshake;
      lenient_ready      = !expect_ready_write && awvalid === 1'b1 && wvalid === 1'b1
                           && (!bvalid_before || response_handshake) && !write_handshake;
      expect_ready_write = strict_ready;
      either_ready_write = lenient_ready && !strict_ready;

      strict_ready      = !expect_ready_read && arvalid === 1'b1 && !rvalid_before && !read_handshake;
      lenient_ready     = !expect_ready_read && arvalid === 1'b1 && (!rvalid_before || data_handshake)
                          && !read_handshake;
      expect_ready_read = strict_ready;
      either_ready_read = lenient_ready && !strict_ready;
    end
    held_last = held;
  end

  // Allow AXI outputs to change only at the master's edges
  logic [38:0] sample_between;

  always @(posedge clk) begin
    logic [38:0] sample_now;
    sample_now = {awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata};
    if (axi_phase === 1'b0)
      sample_between = sample_now;
    else if (checking && sample_now !== sample_between)
      fail($sformatf("AXI outputs changed at a core edge between the master's edges (%h, then %h)",
                     sample_between, sample_now));
  end

  // Hold a request until its handshake, through any reset
  task automatic await_handshake(input bit is_read, output longint handshake_edge);
    int waited;
    waited = 0;
    forever begin
      @(posedge master_clk);
      if (is_read ? arready === 1'b1 : (awready === 1'b1 && wready === 1'b1))
        break;
      if (axi_rst_n === 1'b1)
        waited++;
      if (waited > TIMEOUT_EDGES) begin
        fail($sformatf("AXI %s was not accepted in %0d edges", is_read ? "read" : "write", TIMEOUT_EDGES));
        break;
      end
    end
    handshake_edge = cycle;
  endtask

  // Requests taken and not yet answered, by handshake edge
  longint write_outstanding[$];
  longint read_outstanding[$];

  function automatic void answer_write(bit completed, logic [1:0] response, longint handshake_edge);
    write_results[writes_done] = '{data: 32'd0, response: response, completed: completed,
                                   handshake_edge: handshake_edge};
    writes_done++;
  endfunction

  function automatic void answer_read(bit completed, logic [1:0] response, logic [31:0] data,
                                      longint handshake_edge);
    read_results[reads_done] = '{data: data, response: response, completed: completed,
                                 handshake_edge: handshake_edge};
    reads_done++;
  endfunction

  // Offer write requests, after the last response unless requests may overlap
  initial forever begin
    request_t request;
    longint   handshake_edge;

    @(posedge master_clk);
    if (write_requests.size() > 0 && (overlap_requests || write_outstanding.size() == 0)) begin
      request = write_requests.pop_front();
      @(posedge checked);
      awaddr  = request.address;
      wdata   = request.data;
      wstrb   = request.strobe;
      awvalid = 1'b1;
      wvalid  = 1'b1;
      await_handshake(1'b0, handshake_edge);
      @(posedge checked);
      awvalid = 1'b0;
      wvalid  = 1'b0;
      write_outstanding.push_back(handshake_edge);
    end
  end

  // Take write responses in order; a response still missing two edges into a register reset is dropped
  initial begin
    int low_edges;
    int waited;
    int answered;

    low_edges = 0;
    waited    = 0;
    forever begin
      @(posedge master_clk);
      low_edges = (axi_rst_n !== 1'b1) ? low_edges + 1 : 0;
      answered  = 0;
      if (write_outstanding.size() > 0) begin
        if (bvalid === 1'b1 && bready === 1'b1) begin
          answer_write(1'b1, bresp, write_outstanding[0]);
          answered = 1;
        end else if (low_edges >= 3) begin
          for (int i = 0; i < write_outstanding.size(); i++)
            answer_write(1'b0, 2'bxx, write_outstanding[i]);
          answered = write_outstanding.size();
        end else begin
          waited++;
          if (waited > TIMEOUT_EDGES)
            fail($sformatf("AXI write response did not come in %0d edges", TIMEOUT_EDGES));
        end
      end
      @(posedge checked);
      repeat (answered)
        void'(write_outstanding.pop_front());
      if (answered > 0)
        waited = 0;
      bready = random_percent(bready_percent);
    end
  end

  // Offer read requests in the same way
  initial forever begin
    request_t request;
    longint   handshake_edge;

    @(posedge master_clk);
    if (read_requests.size() > 0 && (overlap_requests || read_outstanding.size() == 0)) begin
      request = read_requests.pop_front();
      @(posedge checked);
      araddr  = request.address;
      arvalid = 1'b1;
      await_handshake(1'b1, handshake_edge);
      @(posedge checked);
      arvalid = 1'b0;
      read_outstanding.push_back(handshake_edge);
    end
  end

  // Take read data in order
  initial begin
    int low_edges;
    int waited;
    int answered;

    low_edges = 0;
    waited    = 0;
    forever begin
      @(posedge master_clk);
      low_edges = (axi_rst_n !== 1'b1) ? low_edges + 1 : 0;
      answered  = 0;
      if (read_outstanding.size() > 0) begin
        if (rvalid === 1'b1 && rready === 1'b1) begin
          answer_read(1'b1, rresp, rdata, read_outstanding[0]);
          answered = 1;
        end else if (low_edges >= 3) begin
          for (int i = 0; i < read_outstanding.size(); i++)
            answer_read(1'b0, 2'bxx, 'x, read_outstanding[i]);
          answered = read_outstanding.size();
        end else begin
          waited++;
          if (waited > TIMEOUT_EDGES)
            fail($sformatf("AXI read data did not come in %0d edges", TIMEOUT_EDGES));
        end
      end
      @(posedge checked);
      repeat (answered)
        void'(read_outstanding.pop_front());
      if (answered > 0)
        waited = 0;
      rready = random_percent(rready_percent);
    end
  end

endmodule
