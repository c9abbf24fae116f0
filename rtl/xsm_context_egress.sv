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

  // context_tready reaches only the load enable of the output registers and the skid
  // flag. The output registers run on the free clock with a load enable, so that the
  // input's budget, which counts from the mean clock arrival, is spent on the fanout to
  // them and not on the early edge that a clock gate ahead of them would see. The port
  // flops drive the ports alone, and a copy of the valid flag feeds the logic.
  logic        load;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        next_valid;
  logic        valid_copy;

  assign load       = context_tready | ~valid_copy | ~reset_n;
  assign ready      = ~skid_valid;
  assign next_valid = reset_n & (skid_valid | push);

  always_ff @(posedge core_clk)
    if (load) begin
      context_tvalid <= next_valid;
      valid_copy     <= next_valid;
      context_tkeep  <= {8{next_valid}};
      context_tlast  <= reset_n & (skid_valid ? skid_last : push_last);
      context_tdata  <= skid_valid ? skid_data : push_data;
    end

  always_ff @(posedge core_clk)
    if (!reset_n)
      skid_valid <= 1'b0;
    else if (load)
      skid_valid <= 1'b0;
    else if (push)
      skid_valid <= 1'b1;

  always_ff @(posedge core_clk)
    if (!skid_valid) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end

endmodule
