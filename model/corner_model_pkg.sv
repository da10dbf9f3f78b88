// Corner detector reference model

package corner_model_pkg;

  localparam int SENSOR_WIDTH    = 640;
  localparam int SENSOR_HEIGHT   = 480;
  localparam int REGION_SIZE     = 32;
  localparam int REGIONS_ACROSS  = SENSOR_WIDTH / REGION_SIZE;
  localparam int REGIONS_DOWN    = SENSOR_HEIGHT / REGION_SIZE;
  localparam int REGION_COUNT    = REGIONS_ACROSS * REGIONS_DOWN;
  localparam int REGION_DEPTH    = 16;
  localparam int WINDOW_RADIUS   = 4;
  localparam int GRADIENT_RADIUS = 3;
  localparam int STRIP_WIDTH     = 160;

  localparam logic [15:0] K_RESET         = 16'h0A3D;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0064;

  typedef struct packed {
    logic [19:0] timestamp;
    logic        polarity;
    logic [8:0]  y;
    logic [9:0]  x;
  } event_t;

  typedef struct packed {
    logic [6:0]  sequence_number;
    logic [15:0] score;
    logic        corner;
    event_t      event_data;
  } scored_t;

  typedef struct {
    int sxx;
    int syy;
    int sxy;
  } tensor_t;

  function automatic event_t make_event(int x, int y, bit polarity, logic [19:0] timestamp);
    event_t word;
    word.x         = 10'(x);
    word.y         = 9'(y);
    word.polarity  = polarity;
    word.timestamp = timestamp;
    return word;
  endfunction

  function automatic int region_of(int x, int y);
    return (y / REGION_SIZE) * REGIONS_ACROSS + (x / REGION_SIZE);
  endfunction

  function automatic int strip_of(int x);
    return x / STRIP_WIDTH;
  endfunction

  function automatic int gauss(int offset);
    case (offset)
      -3, 3:   return 1;
      -2, 2:   return 2;
      -1, 1:   return 3;
      default: return 4;
    endcase
  endfunction

  // Score one tensor with one value of K
  function automatic logic [15:0] harris_score(tensor_t t, logic [15:0] k);
    longint det;
    longint trace;
    longint correction;
    longint response;
    longint score;

    det        = longint'(t.sxx) * longint'(t.syy) - longint'(t.sxy) * longint'(t.sxy);
    trace      = longint'(t.sxx) + longint'(t.syy);
    correction = (longint'({48'd0, k}) * trace * trace) >>> 16;
    response   = det - correction;
    score      = response >>> 8;

    // Saturate to 16 bits
    if (score > 32767)
      score = 32767;
    else if (score < -32768)
      score = -32768;
    return 16'(score);
  endfunction

  function automatic logic is_corner(logic [15:0] score, logic [15:0] threshold);
    return $signed(score) > $signed(threshold);
  endfunction

  function automatic logic [63:0] scored_word(event_t event_data, tensor_t t, logic [6:0] sequence_number,
                                              logic [15:0] k, logic [15:0] threshold);
    scored_t word;
    word.event_data      = event_data;
    word.score           = harris_score(t, k);
    word.corner          = is_corner(word.score, threshold);
    word.sequence_number = sequence_number;
    return word;
  endfunction

  class corner_model;

    bit          surface [SENSOR_HEIGHT][SENSOR_WIDTH];
    int unsigned region_address [REGION_COUNT][REGION_DEPTH];
    int unsigned region_head [REGION_COUNT];
    bit          region_full [REGION_COUNT];
    int unsigned accepted;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (surface[y, x])
        surface[y][x] = 1'b0;
      foreach (region_head[r]) begin
        region_head[r] = 0;
        region_full[r] = 1'b0;
      end
      accepted = 0;
    endfunction

    function bit pixel(int x, int y);
      if (x < 0 || x >= SENSOR_WIDTH || y < 0 || y >= SENSOR_HEIGHT)
        return 1'b0;
      return surface[y][x];
    endfunction

    // Clear the evicted address, then set the event's own
    function void apply(int x, int y, output bit cleared, output int clear_x, output int clear_y);
      int region;
      int unsigned slot;
      int unsigned address;

      region  = region_of(x, y);
      slot    = region_head[region];
      cleared = region_full[region];
      clear_x = -1;
      clear_y = -1;

      if (cleared) begin
        address = region_address[region][slot];
        clear_x = address % SENSOR_WIDTH;
        clear_y = address / SENSOR_WIDTH;
        surface[clear_y][clear_x] = 1'b0;
      end

      region_address[region][slot] = y * SENSOR_WIDTH + x;
      surface[y][x] = 1'b1;

      region_head[region] = (slot + 1) % REGION_DEPTH;
      if (region_head[region] == 0)
        region_full[region] = 1'b1;
    endfunction

    // Sum the weighted tensor over the window centred on (x, y)
    function tensor_t tensor_at(int x, int y);
      tensor_t t;
      int p [-WINDOW_RADIUS:WINDOW_RADIUS][-WINDOW_RADIUS:WINDOW_RADIUS];
      int ix;
      int iy;
      int w;

      for (int v = -WINDOW_RADIUS; v <= WINDOW_RADIUS; v++)
        for (int u = -WINDOW_RADIUS; u <= WINDOW_RADIUS; u++)
          p[v][u] = int'(pixel(x + u, y + v));

      t.sxx = 0;
      t.syy = 0;
      t.sxy = 0;
      for (int v = -GRADIENT_RADIUS; v <= GRADIENT_RADIUS; v++) begin
        for (int u = -GRADIENT_RADIUS; u <= GRADIENT_RADIUS; u++) begin
          ix = p[v-1][u+1] + 2 * p[v][u+1] + p[v+1][u+1] - p[v-1][u-1] - 2 * p[v][u-1] - p[v+1][u-1];
          iy = p[v+1][u-1] + 2 * p[v+1][u] + p[v+1][u+1] - p[v-1][u-1] - 2 * p[v-1][u] - p[v-1][u+1];
          w  = gauss(u) * gauss(v);
          t.sxx += w * ix * ix;
          t.syy += w * iy * iy;
          t.sxy += w * ix * iy;
        end
      end
      return t;
    endfunction

    // Accept one event and return its tensor and sequence number
    function tensor_t accept(event_t event_data, output logic [6:0] sequence_number);
      bit cleared;
      int clear_x;
      int clear_y;

      apply(int'(event_data.x), int'(event_data.y), cleared, clear_x, clear_y);
      sequence_number = 7'(accepted);
      accepted++;
      return tensor_at(int'(event_data.x), int'(event_data.y));
    endfunction

    function logic [63:0] expected_word(event_t event_data, logic [15:0] k, logic [15:0] threshold);
      tensor_t t;
      logic [6:0] sequence_number;
      t = accept(event_data, sequence_number);
      return scored_word(event_data, t, sequence_number, k, threshold);
    endfunction

  endclass

  // Event and corner counts behind EVENTS and CORNERS
  // Edges are core edges. A zero edge removes every delivery up to and including it from the reads at later
  // edges. It is the handshake edge E of a clear, or A + 2 for a core reset first sampled low at A.
  class count_model;

    longint      delivery_edge [$];
    int unsigned corners_through [$];
    longint      zero_edge [$];
    logic [31:0] corners;

    function new();
      corners = '0;
    endfunction

    function void deliver(longint edge_number, logic corner);
      int unsigned total;
      total = corners_through.size() > 0 ? corners_through[$] : 0;
      delivery_edge.push_back(edge_number);
      corners_through.push_back(total + int'(corner === 1'b1));
    endfunction

    function void clear(longint handshake_edge);
      zero_edge.push_back(handshake_edge);
    endfunction

    function void core_reset(longint first_low_edge);
      zero_edge.push_back(first_low_edge + 2);
    endfunction

    function void register_reset();
      corners = '0;
    endfunction

    // Count the deliveries at or before an edge
    function int deliveries_through(longint edge_number);
      int low;
      int high;
      int middle;
      low  = 0;
      high = delivery_edge.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (delivery_edge[middle] <= edge_number)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    function int corners_in(int first, int last);
      int unsigned earlier;
      if (last <= first)
        return 0;
      earlier = first > 0 ? corners_through[first - 1] : 0;
      return int'(corners_through[last - 1] - earlier);
    endfunction

    // Count the deliveries after the last zero edge and before this edge
    function void counts_before(longint edge_number, output logic [31:0] events, output logic [31:0] corner_total);
      longint start;
      int     first;
      int     last;
      start = -1;
      foreach (zero_edge[i])
        if (zero_edge[i] < edge_number && zero_edge[i] > start)
          start = zero_edge[i];
      first        = deliveries_through(start);
      last         = deliveries_through(edge_number - 1);
      events       = 32'(last - first);
      corner_total = 32'(corners_in(first, last));
    endfunction

    // Read EVENTS at a handshake edge, and take CORNERS there
    function logic [31:0] read_events(longint handshake_edge);
      logic [31:0] events;
      counts_before(handshake_edge, events, corners);
      return events;
    endfunction

    function logic [31:0] read_corners();
      return corners;
    endfunction

  endclass

endpackage
