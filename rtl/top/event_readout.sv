// Readout macro ports

// The macro is a black box; its function and timing come from its own views.
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module event_readout (
  input  logic         clk,
  input  logic [639:0] pixel_column,
  input  logic         event_ready,
  output logic         event_valid,
  output logic [39:0]  event_data
);

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
