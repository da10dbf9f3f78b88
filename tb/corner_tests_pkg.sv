// Corner detector bench tests

`timescale 1ns/1ps

package corner_tests_pkg;

  import corner_model_pkg::*;
  import bench_pkg::*;

  localparam logic [7:0] ADDRESS_K         = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h08;

  localparam int  LATENCY_LIMIT       = 30;
  localparam int  PIPELINE_LATENCY    = 27;
  localparam real RATE_LIMIT          = 65.0;
  localparam real HALO_INTERVAL_LIMIT = 7.0;

  class corner_tests;

    int unsigned seed            = 1;
    bit          phase           = 1'b0;
    logic [19:0] timestamp_count = '0;

    // Hold values that outlive a waiting loop here: Verilator can drop a local's stores in a loop that calls a method
    longint      worst_latency = 0;
    int          full_capacity = 0;
    longint      probe_start   = 0;
    bit          polling       = 1'b0;

    // Change bench state only through these methods: Verilator can drop a store that a later store in the same
    // method overwrites, even when the method waits in between
    function void drive_core_reset(logic level);
      core_reset_pin = level;
    endfunction

    function void drive_axi_reset(logic level);
      axi_reset_pin = level;
    endfunction

    function void set_score_ready(ready_mode_t mode, int percent = 50);
      ready_mode    = mode;
      ready_percent = percent;
    endfunction

    function void set_master_ready(int response_percent, bit overlap = 1'b0);
      bready_percent   = response_percent;
      rready_percent   = response_percent;
      overlap_requests = overlap;
    endfunction

    function void set_polling(bit on);
      polling = on;
      if (on) begin
        status_ones  = 0;
        status_zeros = 0;
      end
    endfunction

    function void track_strip(int strip);
      tracked_strip = strip;
      if (strip >= 0)
        strip_deliveries.delete();
    endfunction

    // Drive after the master's next edge
    task automatic next_edge();
      @(posedge master_clock);
      @(posedge checked);
    endtask

    task automatic idle(int edges);
      repeat (edges) next_edge();
    endtask

    // Queue one transfer and wait for its result
    task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit completed, output longint handshake_edge);
      int ticket;
      ticket = write_tickets++;
      write_requests.push_back('{address: address, data: data, strobe: strobe});
      while (writes_done <= ticket)
        @(posedge checked);
      response       = write_results[ticket].response;
      completed      = write_results[ticket].completed;
      handshake_edge = write_results[ticket].handshake_edge;
      write_results.delete(ticket);
    endtask

    task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit completed, output longint handshake_edge);
      int ticket;
      ticket = read_tickets++;
      read_requests.push_back('{address: address, data: 32'd0, strobe: 4'd0});
      while (reads_done <= ticket)
        @(posedge checked);
      data           = read_results[ticket].data;
      response       = read_results[ticket].response;
      completed      = read_results[ticket].completed;
      handshake_edge = read_results[ticket].handshake_edge;
      read_results.delete(ticket);
    endtask

    // Queue transfers without waiting, then wait for all of them
    function void post_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      write_tickets++;
      write_requests.push_back('{address: address, data: data, strobe: strobe});
    endfunction

    function void post_read(logic [7:0] address);
      read_tickets++;
      read_requests.push_back('{address: address, data: 32'd0, strobe: 4'd0});
    endfunction

    task automatic wait_transfers();
      while (writes_done < write_tickets || reads_done < read_tickets)
        @(posedge checked);
      write_results.delete();
      read_results.delete();
    endtask

    // Wait for the next checked core edge; inputs set afterwards reach the next edge
    task automatic step(int edges = 1);
      repeat (edges) @(posedge checked);
    endtask

    // Offer events
    function automatic int clamp(int value, int low, int high);
      return value < low ? low : (value > high ? high : value);
    endfunction

    function automatic void offer_at(int x, int y, int gap = 0);
      timestamp_count += 20'(random_range(1, 9));
      readout_pkg::offer(make_event(clamp(x, 0, SENSOR_WIDTH - 1), clamp(y, 0, SENSOR_HEIGHT - 1),
                                    random_word() % 2, timestamp_count), gap);
    endfunction

    // Offer a cluster around a centre
    function automatic void offer_cluster(int x, int y, int count, int spread, int gap_max = 0);
      for (int i = 0; i < count; i++)
        offer_at(x + random_range(-spread, spread), y + random_range(-spread, spread),
                 gap_max > 0 ? random_range(0, gap_max) : 0);
    endfunction

    task automatic drain(longint limit = 50000);
      longint waited;
      waited = 0;
      while (readout_pkg::waiting() > 0 || pending.size() > 0 || clear_running) begin
        step();
        waited++;
        if (waited >= limit) begin
          fail($sformatf("%0d events waiting and %0d in flight after %0d edges",
                         readout_pkg::waiting(), pending.size(), limit));
          break;
        end
      end
    endtask

    task automatic wait_clear();
      longint waited;
      waited = 0;
      do begin
        step();
        waited++;
      end while ((clear_done_edge < 0 || core_reset_pin !== 1'b1) && waited < 2000);
    endtask

    // Pulse the resets between edges
    task automatic pulse_core_reset(int edges_low);
      drive_core_reset(1'b0);
      step(edges_low);
      drive_core_reset(1'b1);
    endtask

    task automatic pulse_axi_reset(int master_edges_low);
      int seen;
      seen      = 0;
      drive_axi_reset(1'b0);
      while (seen < master_edges_low) begin
        step();
        if (master_edge)
          seen++;
      end
      drive_axi_reset(1'b1);
    endtask

    // Access the registers
    task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      bit         completed;
      longint     handshake_edge;
      axi_write(address, data, strobe, response, completed, handshake_edge);
    endtask

    task automatic reg_read(logic [7:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit         completed;
      longint     handshake_edge;
      axi_read(address, data, response, completed, handshake_edge);
    endtask

    task automatic reg_check(logic [7:0] address);
      logic [31:0] data;
      reg_read(address, data);
    endtask

    // Reset both domains, wait for the clear and read the reset values
    task automatic start_up();
      drive_core_reset(1'b0);
      drive_axi_reset(1'b0);
      step(16);
      drive_core_reset(1'b1);
      drive_axi_reset(1'b1);
      note("resets released, waiting for the surface clear");
      wait_clear();
      step(4);
      reg_check(ADDRESS_STATUS);
      reg_check(ADDRESS_K);
      reg_check(ADDRESS_THRESHOLD);
    endtask

    // Write a random value to K or THRESHOLD
    task automatic random_register_write();
      logic [31:0] data;
      data = random_word();
      case (random_range(0, 3))
        0: data[15:0] = 16'(random_range(0, 16'h1400));
        1: data[15:0] = 16'(random_range(-400, 400));
        default: ;
      endcase
      reg_write(random_percent(50) ? ADDRESS_K : ADDRESS_THRESHOLD, data,
                random_percent(80) ? 4'hF : 4'(random_range(0, 15)));
    endtask

    task automatic test_workload();
      int     events;
      int     strip;
      int     centre_x;
      int     centre_y;

      if (!$value$plusargs("events=%d", events))
        events = 4096;
      note($sformatf("workload: %0d events in bursts of 8 per strip, strips in turn", events));
      for (int burst = 0; burst < events / 8; burst++) begin
        strip = burst % 4;
        centre_x = strip * STRIP_WIDTH + random_range(6, STRIP_WIDTH - 7);
        centre_y = random_range(6, SENSOR_HEIGHT - 7);
        offer_cluster(centre_x, centre_y, 8, 6);
      end
      drain(longint'(events) * 8);
      report_rate();
    endtask

    // Rate over the time from the first acceptance to the last delivery
    function void report_rate();
      longint span;
      real    rate;

      span = last_delivery_edge - first_accept_edge;
      rate = real'(accepted_count) * 1000.0 / (real'(span) * period_ns);
      note($sformatf("%0d events accepted, first acceptance at %0d, last delivery at %0d",
                     accepted_count, first_accept_edge, last_delivery_edge));
      $display("FIGURE mevents_per_s %.2f", rate);
      $display("FIGURE cycles %0d", span);
      if (rate < RATE_LIMIT)
        fail($sformatf("sustained rate %.2f Mevent/s is below %.1f", rate, RATE_LIMIT));
    endfunction

    task automatic test_latency();
      int columns[20] = '{80, 240, 400, 560, 0, 639, 157, 158, 162, 163,
                          318, 322, 478, 483, 3, 636, 320, 159, 160, 479};
      int rows[20]    = '{240, 240, 240, 240, 0, 479, 100, 101, 102, 103,
                          200, 201, 300, 301, 479, 0, 4, 475, 240, 17};

      worst_latency = 0;
      foreach (columns[i]) begin
        offer_at(columns[i], rows[i]);
        drain();
        note($sformatf("event at (%0d, %0d): score_valid %0d edges after acceptance", columns[i], rows[i],
                       latency_last));
        if (latency_last != PIPELINE_LATENCY)
          fail($sformatf("latency %0d edges differs from the plan's pipeline of %0d", latency_last, PIPELINE_LATENCY));
        if (latency_last > worst_latency)
          worst_latency = latency_last;
        step(5);
      end
      report_latency();
    endtask

    function void report_latency();
      $display("FIGURE latency_cycles %0d", worst_latency);
      if (worst_latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d edges is above %0d", worst_latency, LATENCY_LIMIT));
    endfunction

    function void report_status_polling();
      note($sformatf("STATUS read %0d times as 1 and %0d times as 0", status_ones, status_zeros));
      if (status_ones == 0 || status_zeros == 0)
        fail("STATUS polling did not see both the clear and its end");
    endfunction

    function void check_same_edge(longint write_edge, longint read_edge);
      if (write_edge != read_edge || write_edge <= 0)
        fail($sformatf("same-edge case: write taken at %0d, read at %0d", write_edge, read_edge));
      else
        note($sformatf("write and read of one register taken together at edge %0d", write_edge));
    endfunction

    function void check_first_acceptance();
      if (last_accept_edge != clear_done_edge)
        fail($sformatf("waiting event taken at edge %0d, event_ready first high at %0d", last_accept_edge,
                       clear_done_edge));
      else
        note($sformatf("waiting event taken at edge %0d, where event_ready first rose", last_accept_edge));
    endfunction

    // Reset the core a given number of edges after one event's acceptance
    task automatic reset_in_transfer(int offset, int x, int y);
      longint previous_accept;

      offer_cluster(x, y, 3, 2);
      drain();
      previous_accept = last_accept_edge;

      if (offset == 0) begin
        offer_at(x + 1, y);
        while (!(readout_pkg::presenting && readout_pkg::ready_sampled === 1'b1))
          step();
        pulse_core_reset(4);
      end else begin
        offer_at(x + 1, y);
        while (last_accept_edge == previous_accept)
          step();
        step(offset - 1);
        pulse_core_reset(4 + offset % 3);
      end
      wait_clear();
      drain();
    endtask

    // Check that a reset left a strip its full pipeline: an isolated event takes the plan's latency, and with
    // score_ready low the strip and the blocks ahead of it take as many events as before the resets
    task automatic check_strip_after_reset(int strip, int offset);
      int taken;

      offer_at(STRIP_WIDTH * strip + 80, 240);
      drain();
      if (latency_last != PIPELINE_LATENCY)
        fail($sformatf("reset at offset %0d: strip %0d latency %0d edges, expected %0d", offset, strip, latency_last,
                       PIPELINE_LATENCY));

      probe_start = accepted_count;
      set_score_ready(READY_LOW);
      for (int i = 0; i < 40; i++)
        offer_at(STRIP_WIDTH * strip + 40 + 2 * i, 100 + 7 * (i % 5));
      step(200);
      taken = int'(accepted_count - probe_start);
      set_score_ready(READY_HIGH);
      drain();
      if (offset < 0) begin
        full_capacity = taken;
        note($sformatf("strip %0d takes %0d events with score_ready low", strip, taken));
      end else if (taken != full_capacity) begin
        fail($sformatf("reset at offset %0d: strip %0d takes %0d events with score_ready low, %0d before the resets",
                       offset, strip, taken, full_capacity));
      end
    endtask

    // Reset the registers a given number of core edges from a request that starts six edges later
    task automatic axi_reset_in_transfer(bit is_read, int reset_step);
      logic [31:0] data;
      logic [1:0]  response;
      bit          completed;
      longint      handshake_edge;

      reg_write(ADDRESS_K, 32'h0000_1111 * (reset_step + 1));
      next_edge();
      fork
        begin
          step(4);
          if (is_read)
            axi_read(ADDRESS_K, data, response, completed, handshake_edge);
          else
            axi_write(ADDRESS_K, 32'h0000_0F0F + reset_step, 4'hF, response, completed, handshake_edge);
        end
        begin
          step(reset_step);
          pulse_axi_reset(4);
        end
      join
      note($sformatf("register reset %0d edges from a %s request: transfer %s", reset_step - 6,
                     is_read ? "read" : "write", completed ? "completed" : "dropped"));
      reg_check(ADDRESS_K);
    endtask

    task automatic test_resets();

      note("resets: core reset alone in traffic, K and THRESHOLD kept");
      reg_write(ADDRESS_K, 32'h0000_0C00);
      reg_write(ADDRESS_THRESHOLD, 32'h0000_FF00);
      for (int i = 0; i < 12; i++)
        offer_cluster(random_range(20, 620), random_range(20, 460), 16, 5, 2);
      step(150);
      pulse_core_reset(7);
      wait_clear();
      drain();
      reg_check(ADDRESS_K);
      reg_check(ADDRESS_THRESHOLD);

      note("resets: register reset alone in traffic");
      for (int i = 0; i < 12; i++)
        offer_cluster(random_range(20, 620), random_range(20, 460), 16, 5, 1);
      step(120);
      pulse_axi_reset(5);
      drain();
      reg_check(ADDRESS_K);
      reg_check(ADDRESS_THRESHOLD);

      note("resets: minimum lengths, 4 core cycles and 4 AXI cycles");
      reg_write(ADDRESS_K, 32'h0000_0400);
      for (int i = 0; i < 8; i++)
        offer_cluster(random_range(20, 620), random_range(20, 460), 16, 5);
      step(60);
      pulse_core_reset(4);
      wait_clear();
      step(40);
      pulse_axi_reset(4);
      drain();
      reg_check(ADDRESS_K);

      note("resets: both together, score_ready low");
      reg_write(ADDRESS_THRESHOLD, 32'h0000_0010);
      for (int i = 0; i < 8; i++)
        offer_cluster(random_range(20, 620), random_range(20, 460), 16, 5);
      step(80);
      set_score_ready(READY_LOW);
      drive_core_reset(1'b0);
      pulse_axi_reset(4);
      step(2);
      drive_core_reset(1'b1);
      step(10);
      set_score_ready(READY_HIGH);
      wait_clear();
      drain();
      reg_check(ADDRESS_THRESHOLD);

      note("resets: register reset in each cycle of a write and of a read");
      for (int reset_step = 0; reset_step < 18; reset_step++) begin
        axi_reset_in_transfer(1'b0, reset_step);
        axi_reset_in_transfer(1'b1, reset_step);
      end

      note("resets: first requests after a register reset are taken at the third edge");
      fork
        pulse_axi_reset(6);
        begin
          step(4);
          reg_write(ADDRESS_THRESHOLD, 32'h0000_0123);
        end
        begin
          step(6);
          reg_check(ADDRESS_K);
        end
      join
      reg_check(ADDRESS_THRESHOLD);

      note("resets: core reset in each cycle of an event transfer, then the strip's latency and capacity");
      check_strip_after_reset(0, -1);
      for (int offset = 0; offset <= 30; offset++) begin
        reset_in_transfer(offset, 20 + (offset * 151) % 600, 30 + (offset * 37) % 420);
        check_strip_after_reset(strip_of(21 + (offset * 151) % 600), offset);
      end

      note("resets: STATUS polled through a core reset, registers served meanwhile");
      set_polling(1'b1);
      fork
        while (polling)
          reg_check(ADDRESS_STATUS);
        begin
          step(20);
          pulse_core_reset(6);
          step(30);
          reg_write(ADDRESS_K, 32'h0000_0777);
          reg_check(ADDRESS_K);
          wait_clear();
          step(40);
          set_polling(1'b0);
        end
      join
      report_status_polling();

      note("resets: the first event after the clear is taken when event_ready rises");
      drive_core_reset(1'b0);
      step(5);
      offer_at(300, 300);
      step(3);
      drive_core_reset(1'b1);
      wait_clear();
      check_first_acceptance();
      drain();
      for (int i = 0; i < 4; i++)
        offer_cluster(random_range(20, 620), random_range(20, 460), 12, 4);
      drain();
    endtask

    // Run register and event traffic side by side
    task automatic mixed_traffic(int clusters, int register_operations, int gap_max);
      for (int i = 0; i < clusters; i++)
        offer_cluster(random_range(0, SENSOR_WIDTH - 1), random_range(0, SENSOR_HEIGHT - 1),
                      random_range(4, 24), random_range(1, 6), gap_max);
      fork
        begin
          for (int i = 0; i < register_operations; i++) begin
            case (random_range(0, 6))
              0, 1, 2: random_register_write();
              3:       reg_check(ADDRESS_K);
              4:       reg_check(ADDRESS_THRESHOLD);
              5:       reg_check(8'(random_range(0, 255)));
              default: begin
                post_write(ADDRESS_THRESHOLD, random_word());
                post_read(ADDRESS_THRESHOLD);
                post_write(ADDRESS_K, random_word(), 4'(random_range(0, 15)));
                post_read(ADDRESS_K);
                wait_transfers();
              end
            endcase
            idle(random_range(0, 12));
          end
        end
        drain(200000);
      join
    endtask

    task automatic test_axi_phase();
      note($sformatf("axi_phase: master clock rises after cycles with axi_phase high, first phase %0d", phase));
      set_master_ready(60, 1'b1);
      mixed_traffic(30, 120, 3);
      set_master_ready(100);
      mixed_traffic(10, 40, 0);
    endtask

    // Offer stripes two pixels wide and two apart over a 9 x 9 window, its centre last
    // Every Sobel position then sees a full step, so the window's Sxx, or Syy for horizontal stripes, is 4096,
    // the top of its range, and the trace has bit 12 set. No region takes more than 15 of the events.
    function void offer_stripes(int centre_x, int centre_y, bit vertical);
      int stripes[5] = '{-4, -3, 0, 1, 4};
      foreach (stripes[s])
        for (int along = -4; along <= 4; along++)
          if (stripes[s] != 0 || along != 0)
            offer_at(vertical ? centre_x + stripes[s] : centre_x + along,
                     vertical ? centre_y + along : centre_y + stripes[s]);
      offer_at(centre_x, centre_y);
    endfunction

    task automatic test_boundaries();
      int      boundaries[3] = '{160, 320, 480};
      tensor_t vertical;
      tensor_t horizontal;

      note("boundaries: Sxx and Syy at 4096, on windows across a strip boundary and a region corner");
      offer_stripes(320, 256, 1'b1);
      offer_stripes(160, 384, 1'b0);
      drain();
      vertical   = model.tensor_at(320, 256);
      horizontal = model.tensor_at(160, 384);
      if (vertical.sxx != 4096 || horizontal.syy != 4096)
        fail($sformatf("stripes give Sxx %0d and Syy %0d, expected 4096", vertical.sxx, horizontal.syy));

      note("boundaries: strip and halo columns");
      foreach (boundaries[b])
        for (int row = 0; row < 3; row++)
          for (int i = 0; i < 24; i++)
            offer_at(boundaries[b] + random_range(-4, 3), 100 + 130 * row + random_range(0, 7));
      drain();
      foreach (boundaries[b])
        for (int i = 0; i < 24; i++)
          offer_at(boundaries[b] + random_range(-4, 3), 200 + random_range(-3, 3), random_range(0, 40));
      drain();

      note("boundaries: outer columns and sensor edges");
      for (int i = 0; i < 32; i++) begin
        offer_at(random_range(0, 3), random_range(0, 479));
        offer_at(random_range(636, 639), random_range(0, 479));
        offer_at(random_range(0, 639), random_range(0, 3));
        offer_at(random_range(0, 639), random_range(476, 479));
      end
      drain();
      offer_cluster(2, 2, 20, 2);
      offer_cluster(637, 2, 20, 2);
      offer_cluster(2, 477, 20, 2);
      offer_cluster(637, 477, 20, 2);
      offer_cluster(158, 2, 20, 2);
      offer_cluster(321, 477, 20, 2);
      drain();

      note("boundaries: region wrap");
      for (int i = 0; i < 60; i++)
        offer_at(64 + random_range(10, 16), 64 + random_range(10, 16), i % 3 == 0 ? 20 : 0);
      drain();

      note("boundaries: a pixel held twice is cleared when its older entry leaves");
      offer_at(40, 40);
      for (int i = 1; i < 5; i++)
        offer_at(42 + i, 38 + i);
      offer_at(40, 40);
      for (int i = 6; i < 16; i++)
        offer_at(33 + 2 * i, 60 - i);
      offer_at(50, 50);
      offer_at(41, 41);
      offer_at(40, 42, 40);
      offer_at(39, 39, 40);
      drain();

      note("boundaries: an event at the very address it evicts");
      offer_at(100, 100);
      for (int i = 1; i < 16; i++)
        offer_at(98 + i % 5, 97 + i / 5);
      offer_at(100, 100);
      offer_at(101, 101);
      offer_at(99, 100, 30);
      for (int i = 0; i < 3; i++)
        offer_at(98 + (i + 1) % 5, 97);
      drain();

      note("boundaries: close events in flight");
      offer_at(20, 20);
      offer_at(22, 20);
      offer_at(21, 21);
      offer_at(20, 22, 3);
      offer_at(19, 21, 1);
      drain();
    endtask

    task automatic test_backpressure();
      note("backpressure: random score_ready");
      set_score_ready(READY_RANDOM, 50);
      for (int burst = 0; burst < 80; burst++)
        offer_cluster((burst % 4) * STRIP_WIDTH + random_range(6, STRIP_WIDTH - 7), random_range(6, 473), 8, 6);
      drain();

      note("backpressure: long stalls with all strips busy");
      for (int round = 0; round < 3; round++) begin
        for (int burst = 0; burst < 40; burst++)
          offer_cluster((burst % 4) * STRIP_WIDTH + random_range(6, STRIP_WIDTH - 7), random_range(6, 473), 8, 6);
        set_score_ready(READY_LOW);
        step(400);
        note($sformatf("after a 400-edge stall: %0d events in flight, %0d waiting", pending.size(),
                       readout_pkg::waiting()));
        set_score_ready(READY_HIGH);
        step(random_range(5, 60));
      end
      drain();

      note("backpressure: long stalls with one strip busy");
      for (int i = 0; i < 200; i++)
        offer_at(2 * STRIP_WIDTH + random_range(0, STRIP_WIDTH - 1), random_range(0, 479));
      set_score_ready(READY_LOW);
      step(300);
      note($sformatf("after a 300-edge stall: %0d events in flight", pending.size()));
      set_score_ready(READY_HIGH);
      drain();

      note("backpressure: score_ready mostly low, then alternating");
      set_score_ready(READY_RANDOM, 10);
      for (int burst = 0; burst < 24; burst++)
        offer_cluster((burst % 4) * STRIP_WIDTH + random_range(6, STRIP_WIDTH - 7), random_range(6, 473), 8, 6);
      drain();
      set_score_ready(READY_RANDOM, 90);
      for (int burst = 0; burst < 24; burst++)
        offer_cluster((burst % 4) * STRIP_WIDTH + random_range(6, STRIP_WIDTH - 7), random_range(6, 473), 8, 6);
      drain();
      set_score_ready(READY_HIGH);
      note($sformatf("at most %0d events in flight", max_in_flight));
    endtask

    task automatic test_axi();
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      logic [31:0] data;
      bit          write_done;
      bit          read_done;
      longint      write_edge;
      longint      read_edge;
      logic [7:0]  unmapped[6] = '{8'h0C, 8'h10, 8'h1F, 8'h40, 8'h80, 8'hFC};

      note("axi: full and partial writes");
      reg_write(ADDRESS_K, 32'hFFFF_1234);
      reg_check(ADDRESS_K);
      reg_write(ADDRESS_THRESHOLD, 32'h89AB_FFCE);
      reg_check(ADDRESS_THRESHOLD);
      for (int strobe = 0; strobe < 16; strobe++) begin
        reg_write(ADDRESS_K, 32'h5A00_0000 | (strobe * 32'h0001_1111), 4'(strobe));
        reg_check(ADDRESS_K);
        reg_write(ADDRESS_THRESHOLD, 32'hA500_0000 | (strobe * 32'h0011_1011), 4'(strobe));
        reg_check(ADDRESS_THRESHOLD);
      end

      note("axi: address bits 1 and 0 ignored");
      reg_write(8'h01, 32'h0000_0A3D);
      reg_check(8'h03);
      reg_write(8'h07, 32'h0000_0064);
      reg_check(8'h05);
      reg_check(8'h0A);

      note("axi: unmapped addresses and STATUS writes");
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_check(unmapped[i]);
      end
      reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
      reg_check(ADDRESS_STATUS);
      reg_check(ADDRESS_K);
      reg_check(ADDRESS_THRESHOLD);

      note("axi: read and write of one register at the same edge");
      for (int i = 0; i < 4; i++) begin
        fork
          axi_write(i % 2 ? ADDRESS_THRESHOLD : ADDRESS_K, 32'h0000_0100 + i, 4'hF, write_response,
                         write_done, write_edge);
          axi_read(i % 2 ? ADDRESS_THRESHOLD : ADDRESS_K, data, read_response, read_done, read_edge);
        join
        check_same_edge(write_edge, read_edge);
      end
      fork
        axi_write(ADDRESS_K, 32'h0000_0ABC, 4'hF, write_response, write_done, write_edge);
        begin
          next_edge();
          axi_read(ADDRESS_K, data, read_response, read_done, read_edge);
        end
      join
      if (read_edge <= write_edge)
        fail($sformatf("later read taken at %0d, write at %0d", read_edge, write_edge));

      note("axi: responses held by a slow master, requests offered while responses wait");
      set_master_ready(15, 1'b1);
      for (int i = 0; i < 12; i++) begin
        fork
          random_register_write();
          reg_check(i % 3 == 0 ? ADDRESS_STATUS : (i % 3 == 1 ? ADDRESS_K : ADDRESS_THRESHOLD));
        join
      end
      for (int i = 0; i < 10; i++) begin
        post_write(i % 2 ? ADDRESS_K : ADDRESS_THRESHOLD, random_word(), 4'(random_range(0, 15)));
        post_read(i % 3 == 0 ? ADDRESS_STATUS : (i % 3 == 1 ? ADDRESS_K : ADDRESS_THRESHOLD));
      end
      wait_transfers();
      set_master_ready(100);

      note("axi: K and THRESHOLD changed with events in flight");
      reg_write(ADDRESS_K, 32'h0000_0A3D);
      reg_write(ADDRESS_THRESHOLD, 32'h0000_0000);
      for (int i = 0; i < 40; i++)
        offer_cluster(random_range(10, 629), random_range(10, 469), 12, 3);
      fork
        for (int i = 0; i < 60; i++) begin
          random_register_write();
          idle(random_range(0, 8));
        end
        drain();
      join
      drain();
    endtask

    task automatic test_halo_bank();
      int     triples;
      int     job_columns[16];
      int     first;
      int     last;
      real    interval;

      // Strip 1 columns in even tile columns, inside one region
      job_columns = '{224, 225, 226, 227, 236, 237, 238, 239, 240, 241, 242, 243, 252, 253, 254, 255};
      triples = 240;
      note($sformatf("halo_bank: %0d triples, every write in bank 0 of strip 1", triples));

      track_strip(1);
      for (int t = 0; t < triples; t++) begin
        offer_at(156 + t % 4, 32 + (t / 4) % 8);
        offer_at(job_columns[t % 16], 32 + (t / 16) % 8);
        offer_at(320 + (t + 1) % 4, 32 + (t / 4 + 3) % 8);
      end
      drain();
      track_strip(-1);

      first = 40;
      last  = strip_deliveries.size() - 1;
      if (last < first + 100) begin
        fail($sformatf("only %0d strip 1 words seen", strip_deliveries.size()));
        return;
      end
      interval = real'(strip_deliveries[last] - strip_deliveries[first]) / real'(last - first);
      $display("strip 1 job interval %.2f cycles over %0d jobs", interval, last - first);
      if (interval > HALO_INTERVAL_LIMIT)
        fail($sformatf("strip 1 completes a job every %.2f cycles, above %.1f", interval, HALO_INTERVAL_LIMIT));

      bank_queue_sweep(10);
    endtask

    // Predict the surface and region lists of the events offered so far, ahead of their acceptance
    corner_model plan;

    function void plan_offer(int x, int y);
      bit cleared;
      int clear_x;
      int clear_y;
      plan.apply(x, y, cleared, clear_x, clear_y);
      offer_at(x, y);
    endfunction

    // Give the bank of a pixel in a strip's tiles, or -1 for none
    function int bank_of(int strip, int x, int y);
      int local_x;
      if (x < 0 || y < 0)
        return -1;
      local_x = x - STRIP_WIDTH * strip + 4;
      return 2 * ((y >> 3) & 1) + (((local_x >> 3) & 1) ^ ((y >> 4) & 1));
    endfunction

    // Give the bank of the pixel that the next event of a region clears, or -1 for none
    function int next_clear_bank(int strip, int x, int y);
      int          region;
      int unsigned address;
      region = region_of(x, y);
      if (!plan.region_full[region])
        return -1;
      address = plan.region_address[region][plan.region_head[region]];
      return bank_of(strip, int'(address % SENSOR_WIDTH), int'(address / SENSOR_WIDTH));
    endfunction

    // Offer one halo update for a strip from the neighbour on the given side, at a local column from 0 to 3 or
    // 164 to 167
    function void offer_halo(int strip, bit east_side, int lane, int y);
      plan_offer(east_side ? STRIP_WIDTH * (strip + 1) + lane : STRIP_WIDTH * strip - 4 + lane, y);
    endfunction

    // Fill the write queue of one bank in every strip and read windows over the queued writes
    // Each burst gives a strip three halo updates for every job it scores, more than its bank can write, so
    // the queue is two or three deep at the job's read. The updates sit in an 8-row band that maps to the
    // bank; once their regions hold 16 addresses, each one also clears a pixel of the band. The update just
    // before a job sets a pixel that is still 0 where the job's window merges it, one row above the centre
    // and four columns west when the job writes the bank at most once, four rows above otherwise.
    task automatic bank_queue_sweep(int bursts);
      int band_rows[4] = '{0, 16, 8, 24};
      int base;
      int band;
      int groups;
      int lane;
      int job_x;
      int job_y;
      int shot_lane;
      int shot_y;
      int kind;
      int writes;
      bit side;

      plan = new();
      plan.surface        = model.surface;
      plan.region_address = model.region_address;
      plan.region_head    = model.region_head;
      plan.region_full    = model.region_full;

      for (int strip = 0; strip < 4; strip++) begin
        base   = STRIP_WIDTH * strip;
        groups = (strip == 0 || strip == 3) ? 3 : 4;
        for (int bank = 0; bank < 4; bank++) begin
          band = 96 * bank + 96 + band_rows[bank];
          note($sformatf("bank sweep: strip %0d, bank %0d, rows %0d to %0d", strip, bank, band, band + 7));
          for (int burst = 0; burst < bursts; burst++) begin
            for (int group = 0; group < groups; group++) begin
              lane = random_range(0, 3);
              kind = random_range(0, 4);
              if (kind < 2 && strip == 0)
                kind = 2;
              if (kind == 2 && strip == 3)
                kind = 0;

              // Place the job beside the west halo, beside the east halo or inside the strip
              case (kind)
                0, 1:    job_x = base + lane;
                2:       job_x = base + 156 + lane;
                default: job_x = base + 16 * random_range(1, 9) + random_range(0, 7) - 4;
              endcase
              job_y = band + random_range(1, 7);

              // Send two updates from alternate sides
              for (int update = 0; update < 2; update++) begin
                side = strip == 0 ? 1'b1 : (strip == 3 ? 1'b0 : 1'(update));
                offer_halo(strip, side, random_range(0, 3), band + random_range(0, 7));
              end

              // Aim the last update at a pixel that is still 0 in the job's window
              if (kind < 2) begin
                writes = (bank_of(strip, job_x, band + 1) == bank) + (next_clear_bank(strip, job_x, band + 1) == bank);
                for (int attempt = 0; attempt < 8; attempt++) begin
                  shot_lane = attempt < 4 && kind == 0 ? lane : random_range(0, 3);
                  if (kind == 0 && writes == 2 && attempt < 4)
                    job_y = band + 8;
                  else if (kind == 0)
                    job_y = band + random_range(1, 7);
                  else
                    job_y = band + random_range(4, 7);
                  shot_y = kind == 0 ? job_y - 1 : job_y - 4;
                  if (!plan.pixel(base - 4 + shot_lane, shot_y))
                    break;
                end
                if (kind == 0)
                  job_x = base + shot_lane;
                offer_halo(strip, 1'b0, shot_lane, shot_y);
              end else if (kind == 2) begin
                offer_halo(strip, 1'b1, random_range(0, 3), clamp(job_y + random_range(-4, 4), band, band + 7));
              end else begin
                offer_halo(strip, strip == 0, random_range(0, 3), band + random_range(0, 7));
              end
              plan_offer(job_x, job_y);
            end
            drain();
          end
        end
      end
    endtask

    task automatic test_random();
      note($sformatf("random: seed %0d", seed));
      for (int round = 0; round < 6; round++) begin
        if (random_range(0, 2) == 1)
          set_score_ready(READY_RANDOM, random_range(20, 95));
        else
          set_score_ready(READY_HIGH);
        set_master_ready(random_range(30, 100), random_percent(50));
        note($sformatf("random: round %0d", round));
        if (round == 3) begin
          fork
            mixed_traffic(12, 20, 4);
            begin
              step(random_range(50, 400));
              if (random_percent(50))
                pulse_core_reset(random_range(4, 9));
              else
                pulse_axi_reset(random_range(4, 6));
            end
          join
        end else begin
          mixed_traffic(random_range(10, 25), random_range(10, 40), random_range(0, 6));
        end
      end
      set_score_ready(READY_HIGH);
      drain();
    endtask

    // Replay the protocol models' counterexamples
    task automatic test_model_cases();
      int strips[4] = '{0, 160, 320, 480};

      note("model_cases: C1, a halo update one edge ahead of a job on the other side of the boundary");
      offer_at(160, 104);
      offer_at(159, 103);
      drain();

      note("model_cases: C2, two jobs one edge apart in one neighbourhood");
      offer_at(20, 20);
      offer_at(21, 21);
      drain();

      note("model_cases: both cases in every strip, with clears from wrapped regions");
      foreach (strips[s]) begin
        for (int round = 0; round < 18; round++) begin
          offer_at(strips[s] + 40 + round % 3, 300 + round % 5);
          offer_at(strips[s] + 41 + round % 3, 301 + round % 5);
        end
        if (s > 0) begin
          for (int round = 0; round < 18; round++) begin
            offer_at(strips[s] + round % 4, 200 + round % 3);
            offer_at(strips[s] - 1 - round % 4, 199 + round % 3);
          end
        end
      end
      drain();
    endtask

    // Sweep every region, every halo offset and every write queue
    task automatic test_stress();
      note("stress: 17 events in each of the 300 regions, the strips in turn");
      for (int region_row = 0; region_row < 15; region_row++)
        for (int i = 0; i < 17; i++)
          for (int column = 0; column < 5; column++)
            for (int strip = 0; strip < 4; strip++)
              offer_at(32 * (5 * strip + column) + random_range(0, 31), 32 * region_row + random_range(0, 31));
      drain();

      note("stress: a halo set one edge ahead of a job, at every window offset");
      for (int strip = 1; strip < 4; strip++)
        for (int lane = 0; lane < 4; lane++)
          for (int offset = -4; offset <= 4; offset++) begin
            offer_at(STRIP_WIDTH * strip - 4 + lane, 100 + 20 * lane + offset);
            offer_at(STRIP_WIDTH * strip + lane, 100 + 20 * lane);
            offer_at(STRIP_WIDTH * strip + lane, 300 + 20 * lane + offset);
            offer_at(STRIP_WIDTH * strip - 4 + lane, 300 + 20 * lane, 12);
          end
      drain();

      note("stress: the outer columns never reach the other outer strip");
      for (int row = 0; row < 8; row++) begin
        for (int lane = 0; lane < 4; lane++)
          offer_at(636 + lane, 40 * row + 20);
        for (int lane = 0; lane < 4; lane++)
          offer_at(lane, 40 * row + 20 + random_range(-2, 2));
        for (int lane = 0; lane < 4; lane++)
          offer_at(lane, 40 * row + 24);
        for (int lane = 0; lane < 4; lane++)
          offer_at(636 + lane, 40 * row + 24 + random_range(-2, 2));
      end
      drain();

      note("stress: bursts of halo clears and sets into one bank of each strip");
      for (int strip = 0; strip < 4; strip++)
        for (int bank_row = 0; bank_row < 4; bank_row++) begin
          int source_column;
          int region_column;
          source_column = strip < 3 ? STRIP_WIDTH * (strip + 1) : STRIP_WIDTH * strip - 4;
          region_column = strip < 3 ? source_column : source_column - 28;
          for (int i = 0; i < 16; i++)
            offer_at(region_column + 28 * (strip == 3) + random_range(0, 3), 256 + 8 * bank_row + random_range(0, 7));
          for (int i = 0; i < 24; i++)
            offer_at(source_column + random_range(0, 3), 256 + 8 * bank_row + random_range(0, 7));
          set_score_ready(READY_LOW);
          step(60);
          set_score_ready(READY_HIGH);
          drain();

          // Read the halo back while its writes still wait in the queue
          for (int i = 0; i < 24; i++) begin
            offer_at(source_column + random_range(0, 3), 256 + 8 * bank_row + random_range(0, 7));
            offer_at(strip < 3 ? source_column - 1 - random_range(0, 3) : source_column + 4 + random_range(0, 3),
                     256 + 8 * bank_row + random_range(0, 7));
          end
          drain();
        end

      note("stress: a job read just behind a burst of halo writes into one bank");
      for (int boundary = 1; boundary < 4; boundary++)
        for (int side = 0; side < 2; side++)
          for (int bank_row = 0; bank_row < 4; bank_row++) begin
            int halo_column;
            int job_column;
            int row;
            halo_column = side == 0 ? STRIP_WIDTH * boundary : STRIP_WIDTH * boundary - 4;
            job_column  = side == 0 ? STRIP_WIDTH * boundary - 4 : STRIP_WIDTH * boundary;
            row         = 128 + 8 * bank_row;
            for (int burst = 0; burst < 3; burst++) begin
              for (int i = 0; i < 8; i++)
                offer_at(halo_column + random_range(0, 3), row + random_range(0, 7));
              offer_at(job_column + random_range(0, 3), random_percent(50) ? row - 1 : row + 8);
              drain();
            end
          end
    endtask

    task automatic run(string test_name);
      start_up();
      clear_counters();
      case (test_name)
        "workload":     test_workload();
        "latency":      test_latency();
        "resets":       test_resets();
        "axi_phase":    test_axi_phase();
        "boundaries":   test_boundaries();
        "backpressure": test_backpressure();
        "axi":          test_axi();
        "halo_bank":    test_halo_bank();
        "random":       test_random();
        "model_cases":  test_model_cases();
        "stress":       test_stress();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      step(10);
    endtask

  endclass

endpackage
