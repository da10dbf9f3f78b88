// Region memory read and write check

module region_clash_check (
  input logic       clk,
  input logic       read_enable,
  input logic [8:0] read_address,
  input logic       write_enable,
  input logic [8:0] write_address
);

  // Fail on a read of the word that the write port writes at the same edge
  // Only such a read could tell a write on the falling edge from one on the rising edge.
  always @(posedge clk) begin
    read_write_apart: assert (!(read_enable === 1'b1 && write_enable === 1'b1 && read_address === write_address))
      else $error("region_clash_check: word %0d read and written at one edge", read_address);
  end

endmodule

bind region_ram region_clash_check u_clash_check (
  .clk           (clk),
  .read_enable   (read_enable),
  .read_address  (read_address),
  .write_enable  (write_enable),
  .write_address (write_address)
);
