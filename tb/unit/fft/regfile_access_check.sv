// bound to each register file wrapper by the FFT testbench
module regfile_access_check #(
  parameter int ADDRESS_WIDTH = 7
) (
  input logic                     clock,
  input logic                     read_enable,
  input logic [ADDRESS_WIDTH-1:0] read_address,
  input logic                     write_enable,
  input logic [ADDRESS_WIDTH-1:0] write_address
);

  longint reads = 0;
  longint writes = 0;

  always @(posedge clock) begin
    if (read_enable && write_enable && read_address == write_address)
      $fatal(1, "%m: read and write of address %0d in one cycle", read_address);
    if (read_enable) reads <= reads + 1;
    if (write_enable) writes <= writes + 1;
  end

endmodule
