// Region store

module region_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        captured_valid,
  input  logic [39:0] captured_event,
  output logic        slot_valid,
  output logic        entry_valid,
  output logic [39:0] entry_event,
  output logic [1:0]  entry_owner,
  output logic [2:0]  entry_column,
  output logic        entry_evict_valid,
  output logic [9:0]  entry_evict
);

  localparam int ROWS = 15;
  localparam int STRIPS = 4;
  localparam int COLUMNS = 5;

  logic [4:0]  region_x;
  logic [3:0]  region_y;
  logic [1:0]  event_strip;
  logic [2:0]  event_column;
  logic [4:0]  pointer_table [ROWS][STRIPS*COLUMNS];
  logic [4:0]  selected;
  logic [3:0]  head;
  logic        wrapped;
  logic [4:0]  advanced;
  logic [1:0]  lane;
  logic [2:0]  offset;
  logic [6:0]  region_index;
  logic [8:0]  word;
  logic        slot_clk;
  logic [39:0] slot_event;
  logic [8:0]  slot_word;
  logic [1:0]  slot_lane;
  logic [1:0]  slot_strip;
  logic [2:0]  slot_column;
  logic        slot_wrapped;
  logic [9:0]  slot_address;
  logic [31:0] write_data;
  logic [31:0] write_mask;
  logic [3:0]  event_owner;
  logic [3:0]  slot_owner;
  logic [31:0] read_data [STRIPS];
  logic [29:0] read_held [STRIPS];
  logic [7:0]  unused_read_bits;
  logic        entry_clk;
  logic [1:0]  entry_lane;
  logic [29:0] entry_word;

  // Locate the region
  assign region_x = captured_event[9:5];
  assign region_y = captured_event[18:15];

  always_comb begin
    if (region_x >= 5'd15) begin
      event_strip = 2'd3;
    end else if (region_x >= 5'd10) begin
      event_strip = 2'd2;
    end else if (region_x >= 5'd5) begin
      event_strip = 2'd1;
    end else begin
      event_strip = 2'd0;
    end
  end

  assign event_column = 3'(region_x - 5'(event_strip) * 5'd5);

  // Read the region's head and wrap flag
  assign selected = pointer_table[region_y][region_x];
  assign head = selected[3:0];
  assign wrapped = selected[4];

  // Advance the head, set the wrap flag after slot 15
  assign advanced = {wrapped || head == 4'd15, head + 4'd1};

  // Keep the pointers, one clock gate per row of a strip
  // The gates also open while the reset is low, so that the clear does not rely on a reset edge.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar strip = 0; strip < STRIPS; strip++) begin : g_strip
      logic group_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((captured_valid && region_y == 4'(row) && event_strip == 2'(strip)) || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (group_clk)
      );

      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        logic [4:0] pointer;

        always_ff @(posedge group_clk or negedge rst_n) begin
          if (!rst_n) begin
            pointer <= 5'b0;
          end else if (event_column == 3'(column)) begin
            pointer <= advanced;
          end
        end

        assign pointer_table[row][strip*COLUMNS + column] = pointer;
      end
    end
  end

  // Address slot s of region r: word 6r + (s mod 6), lane s div 6
  always_comb begin
    if (head >= 4'd12) begin
      lane = 2'd2;
    end else if (head >= 4'd6) begin
      lane = 2'd1;
    end else begin
      lane = 2'd0;
    end
  end

  assign offset = 3'(head - 4'(lane) * 4'd6);
  assign region_index = 7'(region_y) * 7'd5 + 7'(event_column);
  assign word = 9'(region_index) * 9'd6 + 9'(offset);

  // Register the slot stage, edge 1
  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (captured_valid),
    .test_enable (test_mode),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_event <= captured_event;
    slot_word <= word;
    slot_lane <= lane;
    slot_strip <= event_strip;
    slot_column <= event_column;
    slot_wrapped <= wrapped;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= captured_valid;
    end
  end

  // Write the in-region address {y mod 32, x mod 32} one cycle after the read
  assign slot_address = {slot_event[14:10], slot_event[4:0]};
  assign write_data = {2'b0, slot_address, slot_address, slot_address};
  assign write_mask = {2'b0, {10{slot_lane == 2'd2}}, {10{slot_lane == 2'd1}}, {10{slot_lane == 2'd0}}};

  for (genvar strip = 0; strip < STRIPS; strip++) begin : g_owner
    assign event_owner[strip] = captured_valid && event_strip == 2'(strip);
    assign slot_owner[strip] = slot_valid && slot_strip == 2'(strip);
  end

  // Keep one memory per strip
  region_ram u_ram0 (
    .clk           (clk),
    .read_enable   (event_owner[0]),
    .read_address  (word),
    .read_data     (read_data[0]),
    .write_enable  (slot_owner[0]),
    .write_address (slot_word),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  region_ram u_ram1 (
    .clk           (clk),
    .read_enable   (event_owner[1]),
    .read_address  (word),
    .read_data     (read_data[1]),
    .write_enable  (slot_owner[1]),
    .write_address (slot_word),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  region_ram u_ram2 (
    .clk           (clk),
    .read_enable   (event_owner[2]),
    .read_address  (word),
    .read_data     (read_data[2]),
    .write_enable  (slot_owner[2]),
    .write_address (slot_word),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  region_ram u_ram3 (
    .clk           (clk),
    .read_enable   (event_owner[3]),
    .read_address  (word),
    .read_data     (read_data[3]),
    .write_enable  (slot_owner[3]),
    .write_address (slot_word),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Register the read word at the memory pins, edge 2
  for (genvar strip = 0; strip < STRIPS; strip++) begin : g_read
    logic        read_clk;
    logic [29:0] held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_owner[strip]),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      held <= read_data[strip][29:0];
    end

    assign read_held[strip] = held;
    assign unused_read_bits[2*strip +: 2] = read_data[strip][31:30];
  end

  // Register the entry stage, edge 2
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_event <= slot_event;
    entry_owner <= slot_strip;
    entry_column <= slot_column;
    entry_lane <= slot_lane;
    entry_evict_valid <= slot_wrapped;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= slot_valid;
    end
  end

  // Pick the evicted address from the owner's word
  assign entry_word = read_held[entry_owner];

  always_comb begin
    case (entry_lane)
      2'd0: entry_evict = entry_word[9:0];
      2'd1: entry_evict = entry_word[19:10];
      default: entry_evict = entry_word[29:20];
    endcase
  end

endmodule
