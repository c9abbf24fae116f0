`timescale 1ps/1ps

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int STALE = 700;

  logic [127:0] memory [256];
  int unsigned reads = 0;

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else begin
        rd_out <= memory[addr_in];
        reads = reads + 1;
        // read data turns to garbage just after the next edge, as the bench clock is 678 ps,
        // so data used in any cycle but the one after its read shows up as a mismatch
        fork
          begin
            automatic int unsigned mine = reads;
            #STALE;
            if (reads == mine)
              rd_out <= {$urandom, $urandom, $urandom, $urandom};
          end
        join_none
      end
    end

endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  localparam int STALE = 700;

  logic [31:0] memory [256];
  int unsigned reads = 0;

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else begin
        rd_out <= memory[addr_in];
        reads = reads + 1;
        fork
          begin
            automatic int unsigned mine = reads;
            #STALE;
            if (reads == mine)
              rd_out <= $urandom;
          end
        join_none
      end
    end

endmodule
