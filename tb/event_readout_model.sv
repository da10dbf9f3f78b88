// Readout macro bench model

module event_readout (
  input  logic         clk,
  input  logic [639:0] pixel_column,
  input  logic         event_ready,
  output logic         event_valid,
  output logic [39:0]  event_data
);

  import readout_pkg::*;

  int unsigned idle_cycles;

  initial begin
    event_valid = 1'b0;
    event_data  = '0;
    idle_cycles = 0;
  end

  always @(posedge clk) begin
    bit shown;

    edge_count++;
    ready_sampled = event_ready;
    valid_sampled = event_valid;
    shown         = event_valid;

    // Record the transfer and retire the event
    if (event_valid === 1'b1 && event_ready === 1'b1) begin
      accepted.push_back('{data: event_data, edge_number: edge_count});
      void'(offers.pop_front());
      idle_cycles = 0;
      shown       = 1'b0;
    end

    // Present the next event once its gap has passed
    if (!shown && offers.size() > 0) begin
      if (idle_cycles >= offers[0].gap) begin
        event_data <= offers[0].data;
        shown       = 1'b1;
      end else begin
        idle_cycles++;
      end
    end

    event_valid <= shown;
    if (!shown)
      event_data <= '0;
    presenting = shown;
  end

endmodule
