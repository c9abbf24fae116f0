module xsm_context_egress (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,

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

  // context_tready reaches only the enable of the output register's clock gate
  // and the skid flag, because its input budget leaves no time for a fanout
  // to the 75 output flops. The port flops drive the ports alone, copies of
  // them feed the logic.
  logic        load;
  logic        output_clock;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        next_valid;
  logic        valid_copy;

  assign load       = context_tready | ~valid_copy;
  assign ready      = ~skid_valid;
  assign next_valid = reset_n & (skid_valid | push);

  xsm_clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (load | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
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
