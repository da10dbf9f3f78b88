// Readout macro feed

package readout_pkg;

  typedef struct {
    logic [39:0] data;
    int unsigned gap;
  } offer_t;

  typedef struct {
    logic [39:0] data;
    longint      edge_number;
  } acceptance_t;

  // Events waiting in the macro, each presented after its idle gap
  offer_t offers[$];

  // Events taken by the block, in order, with the edge of each transfer
  acceptance_t accepted[$];

  // Core edges seen by the macro, its pins at the last edge, and whether it presents an event now
  longint edge_count    = 0;
  logic   ready_sampled = 1'b0;
  logic   valid_sampled = 1'b0;
  bit     presenting    = 1'b0;

  function automatic void offer(logic [39:0] data, int unsigned gap = 0);
    offers.push_back('{data: data, gap: gap});
  endfunction

  function automatic int unsigned waiting();
    return offers.size();
  endfunction

endpackage
