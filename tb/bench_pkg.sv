// Corner detector bench support

package bench_pkg;

  import corner_model_pkg::*;

  // Core edges since time zero, counted before any bench process wakes on the edge
  longint cycle = 0;
  real    period_ns = 8.695;

  // Rises between edges once the edge has been checked; inputs are driven after it
  logic checked = 1'b0;

  // Neighbour's AXI clock, rising at the core edges that end a cycle with axi_phase high
  logic master_clock = 1'b0;
  bit   master_edge = 1'b0;

  // Drive these pins from the tests
  logic core_reset_pin = 1'b0;
  logic axi_reset_pin  = 1'b0;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode    = READY_HIGH;
  int          ready_percent = 50;

  // Report progress and failures
  int unsigned error_count = 0;
  int unsigned error_limit = 4;
  string       first_error;

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    if (error_count >= error_limit)
      return;
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("[%0d] ERROR %s", cycle, message);
    if (error_count == error_limit) begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  // Draw repeatable random numbers, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Track the register values that an event may use
  typedef enum bit {REG_K, REG_THRESHOLD} register_t;

  typedef struct {
    longint      edge_number;
    register_t   register_name;
    bit          settle;
    logic [15:0] value;
  } option_change_t;

  typedef logic [15:0] value_list_t[$];

  option_change_t option_log[$];
  value_list_t    k_options;
  value_list_t    threshold_options;

  function automatic value_list_t with_option(value_list_t options, logic [15:0] value);
    foreach (options[i])
      if (options[i] == value)
        return options;
    options.push_back(value);
    return options;
  endfunction

  // Expect scored words in acceptance order
  class expectation;
    event_t          event_data;
    tensor_t         tensor;
    logic [6:0]      sequence_number;
    longint          accept_edge;
    value_list_t     k_options;
    value_list_t     threshold_options;

    function bit accepts(logic [63:0] word);
      foreach (k_options[i])
        foreach (threshold_options[j])
          if (word === scored_word(event_data, tensor, sequence_number, k_options[i], threshold_options[j]))
            return 1'b1;
      return 1'b0;
    endfunction

    function logic [63:0] first_word();
      return scored_word(event_data, tensor, sequence_number, k_options[0], threshold_options[0]);
    endfunction
  endclass

  corner_model model;
  expectation  pending[$];

  // Measure the last event's latency and one strip's deliveries
  longint      last_accept_edge = -1;
  longint      latency_last = 0;
  int          tracked_strip = -1;
  longint      strip_deliveries[$];

  // Pass AXI requests and results, one transfer at a time on each channel
  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    longint      handshake_edge;
  } result_t;

  request_t write_requests[$];
  request_t read_requests[$];
  result_t  write_results[int];
  result_t  read_results[int];
  int       write_tickets = 0;
  int       read_tickets  = 0;
  int       writes_done   = 0;
  int       reads_done    = 0;
  int       bready_percent = 100;
  int       rready_percent = 100;
  bit       overlap_requests = 1'b0;

  // Count the current test's events
  longint      accepted_count  = 0;
  longint      delivered_count = 0;
  longint      first_accept_edge = -1;
  longint      last_delivery_edge = -1;
  int unsigned max_in_flight = 0;

  function automatic void record_change(register_t register_name, logic [15:0] value, bit settle);
    option_log.push_back('{edge_number: cycle, register_name: register_name, settle: settle, value: value});
  endfunction

  function automatic void apply_option_log(longint edge_number, bit settles);
    option_change_t entry;
    for (int i = 0; i < option_log.size(); ) begin
      entry = option_log[i];
      if (entry.edge_number <= edge_number && entry.settle == settles) begin
        if (settles) begin
          if (entry.register_name == REG_K)
            k_options = '{entry.value};
          else
            threshold_options = '{entry.value};
        end else begin
          if (entry.register_name == REG_K) begin
            k_options = with_option(k_options, entry.value);
            foreach (pending[p])
              pending[p].k_options = with_option(pending[p].k_options, entry.value);
          end else begin
            threshold_options = with_option(threshold_options, entry.value);
            foreach (pending[p])
              pending[p].threshold_options = with_option(pending[p].threshold_options, entry.value);
          end
        end
        option_log.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function automatic void reset_options();
    option_log.delete();
    k_options         = '{K_RESET};
    threshold_options = '{THRESHOLD_RESET};
  endfunction

  function automatic void clear_counters();
    accepted_count     = 0;
    delivered_count    = 0;
    first_accept_edge  = -1;
    last_delivery_edge = -1;
    max_in_flight      = 0;
  endfunction

  // Take one accepted event into the model
  function automatic void accept_event(logic [39:0] data, longint edge_number);
    expectation item;
    item = new();
    item.event_data        = event_t'(data);
    item.tensor            = model.accept(item.event_data, item.sequence_number);
    item.accept_edge       = edge_number;
    item.k_options         = k_options;
    item.threshold_options = threshold_options;
    pending.push_back(item);

    accepted_count++;
    if (first_accept_edge < 0)
      first_accept_edge = edge_number;
    if (pending.size() > max_in_flight)
      max_in_flight = pending.size();
  endfunction

  function automatic string describe(logic [63:0] word);
    scored_t fields;
    fields = scored_t'(word);
    return $sformatf("(x %0d, y %0d, polarity %0b, time %h) corner %0b score %0d sequence %0d",
                     fields.event_data.x, fields.event_data.y, fields.event_data.polarity,
                     fields.event_data.timestamp, fields.corner, $signed(fields.score), fields.sequence_number);
  endfunction

  // Compare one delivered word with the oldest expectation
  function automatic void deliver_word(logic [63:0] word, longint edge_number);
    expectation item;
    if (pending.size() == 0) begin
      fail($sformatf("word delivered with no event in flight: %s", describe(word)));
      return;
    end
    item = pending.pop_front();
    if (!item.accepts(word))
      fail($sformatf("word %0d (accepted at %0d) is %s, expected %s (%0d K and %0d THRESHOLD values allowed)",
                     delivered_count, item.accept_edge, describe(word), describe(item.first_word()),
                     item.k_options.size(), item.threshold_options.size()));
    delivered_count++;
    last_delivery_edge = edge_number;
  endfunction

  // Drop everything after a core reset
  function automatic void core_reset_flush();
    pending.delete();
    model.reset();
  endfunction

  // Latest core reset seen at the pin, its release, and the edge where event_ready first rose after it
  longint      core_reset_edge = -1;
  longint      release_edge    = -1;
  longint      clear_done_edge = -1;
  bit          clear_running = 1'b0;
  int unsigned status_ones   = 0;
  int unsigned status_zeros  = 0;

  // STATUS reads 1 from the core reset until the clear ends; a read two AXI cycles later sees 0
  function automatic void check_status(longint read_edge, logic value);
    if (value === 1'b1)
      status_ones++;
    else
      status_zeros++;
    if (core_reset_edge < 0)
      return;
    if (read_edge >= core_reset_edge + 2 && (clear_done_edge < 0 || read_edge < clear_done_edge)) begin
      if (value !== 1'b1)
        fail($sformatf("STATUS reads %b at edge %0d during the core reset or clear (reset at %0d)",
                       value, read_edge, core_reset_edge));
    end else if (clear_done_edge >= 0 && read_edge >= clear_done_edge + 4) begin
      if (value !== 1'b0)
        fail($sformatf("STATUS reads %b at edge %0d, the clear ended at %0d", value, read_edge, clear_done_edge));
    end
  endfunction

endpackage
