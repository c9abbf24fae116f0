module xsm_context_egress (
  input  logic        core_clk,
  input  logic        reset_n,

  // beats from the builder, taken whenever ready
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        ready,

  // context stream
  output logic [63:0] context_tdata,
  output logic [7:0]  context_tkeep,
  output logic        context_tlast,
  output logic        context_tvalid,
  input  logic        context_tready
);

  // context_tready reaches only the load enable of the output register and the
  // skid flag, which leaves the port's short input budget to the fanout
  logic        load;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  assign load  = context_tready | ~context_tvalid;
  assign ready = ~skid_valid;

  always_ff @(posedge core_clk)
    if (!reset_n) begin
      context_tvalid <= 1'b0;
      context_tkeep  <= '0;
      context_tlast  <= 1'b0;
      skid_valid     <= 1'b0;
    end else if (load) begin
      context_tvalid <= skid_valid | push;
      context_tkeep  <= {8{skid_valid | push}};
      context_tlast  <= skid_valid ? skid_last : push_last;
      skid_valid     <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end

  always_ff @(posedge core_clk)
    if (load)
      context_tdata <= skid_valid ? skid_data : push_data;

  always_ff @(posedge core_clk)
    if (!skid_valid) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end

endmodule
