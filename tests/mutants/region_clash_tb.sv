// Region memory clash bench

module region_clash_tb;

  logic        clk = 1'b0;
  logic        read_enable = 1'b0;
  logic [8:0]  read_address = '0;
  logic [31:0] read_data;
  logic        write_enable = 1'b0;
  logic [8:0]  write_address = '0;

  region_ram u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (32'h0000_0155),
    .write_mask    (32'h0000_03ff)
  );

  always #5 clk = !clk;

  // Step the ports at the falling edge: apart first, then one word on both
  task automatic step(input logic [8:0] read_word, input logic [8:0] write_word);
    @(negedge clk);
    read_enable   = 1'b1;
    read_address  = read_word;
    write_enable  = 1'b1;
    write_address = write_word;
    @(posedge clk);
  endtask

  initial begin
    $display("region_clash_tb: read word 5 while writing word 6");
    step(9'd5, 9'd6);
    $display("region_clash_tb: read and write word 7 at one edge");
    step(9'd7, 9'd7);
    @(negedge clk);
    $display("region_clash_tb: no clash reported");
    $finish;
  end

endmodule
