module xsm_top_registers (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic [5:0]  loss,
  input  logic        read,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data
);

  localparam logic [31:0] TOP_ID = 32'h5853_4D54;

  logic [5:0] lost;
  logic       clear;

  // a loss in the cycle of the clearing read sets its bit again
  assign clear = read && read_address == 10'd1;

  always_ff @(posedge core_clk)
    if (!reset_n)
      lost <= '0;
    else
      lost <= (clear ? 6'd0 : lost) | loss;

  always_comb
    case (read_address)
      10'd0:   read_data = TOP_ID;
      10'd1:   read_data = {26'd0, lost};
      default: read_data = '0;
    endcase

endmodule
