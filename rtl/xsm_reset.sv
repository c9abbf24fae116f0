module xsm_reset (
  input  logic       core_clk,
  input  logic       sample_clk,
  input  logic       core_rst_n,
  input  logic       sample_rst_n,
  output logic       east_reset_n,
  output logic [2:0] column_reset_n,
  output logic [5:0] part_reset_n,
  output logic [2:0] fifo_read_reset_n,
  output logic [2:0] fifo_write_reset_n
);

  logic       core_in_core;
  logic       sample_in_core;
  logic [1:0] both_in_sample;

  // each reset pin into each domain
  xsm_sync u_core_in_core (
    .clock    (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_in_core)
  );

  xsm_sync u_sample_in_core (
    .clock    (core_clk),
    .data_in  (sample_rst_n),
    .data_out (sample_in_core)
  );

  xsm_sync #(.WIDTH(2)) u_both_in_sample (
    .clock    (sample_clk),
    .data_in  ({core_rst_n, sample_rst_n}),
    .data_out (both_in_sample)
  );

  // registered fan-out, one register for each partition and column
  always_ff @(posedge core_clk) begin
    east_reset_n      <= core_in_core;
    column_reset_n    <= {3{core_in_core}};
    part_reset_n      <= {6{core_in_core}};
    fifo_read_reset_n <= {3{core_in_core & sample_in_core}};
  end

  always_ff @(posedge sample_clk)
    fifo_write_reset_n <= {3{&both_in_sample}};

endmodule
