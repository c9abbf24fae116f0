module xsm_record_merge (
  input  logic             core_clk,
  input  logic [2:0]       column_reset_n,
  input  logic             east_reset_n,
  input  logic             scan_en,

  // partition record ports, index is the partition number
  input  logic [5:0]       record_valid,
  input  logic [5:0][64:0] record_data,
  output logic [5:0]       record_ready,

  // merged scans to the context builder: last in bit 67, partition in bits 66:64
  output logic             beat_valid,
  output logic [67:0]      beat_word,
  input  logic             beat_pop
);

  logic        chain_valid   [3];
  logic [67:0] chain_word    [3];
  logic        chain_credit  [3];
  logic        grant_valid   [4];
  logic [2:0]  grant_partition [4];
  logic [5:0]  pending       [4];
  logic        chain_credit_east;
  logic        scan_end;

  assign pending[0] = '0;

  for (genvar column = 0; column < 3; column++) begin : g_column
    logic        from_west_valid;
    logic [67:0] from_west_word;

    if (column == 0) begin : g_first
      assign from_west_valid = 1'b0;
      assign from_west_word  = '0;
    end else begin : g_chain
      assign from_west_valid = chain_valid[column - 1];
      assign from_west_word  = chain_word[column - 1];
    end

    logic west_credit;
    logic east_credit;

    xsm_record_stage #(.COLUMN(column)) u_stage (
      .core_clk             (core_clk),
      .reset_n              (column_reset_n[column]),
      .scan_en              (scan_en),
      .south_record_valid   (record_valid[column]),
      .south_record_data    (record_data[column]),
      .south_record_ready   (record_ready[column]),
      .north_record_valid   (record_valid[column + 3]),
      .north_record_data    (record_data[column + 3]),
      .north_record_ready   (record_ready[column + 3]),
      .west_valid           (from_west_valid),
      .west_word            (from_west_word),
      .west_credit          (west_credit),
      .east_valid           (chain_valid[column]),
      .east_word            (chain_word[column]),
      .east_credit          (east_credit),
      .grant_valid          (grant_valid[column + 1]),
      .grant_partition      (grant_partition[column + 1]),
      .west_grant_valid     (grant_valid[column]),
      .west_grant_partition (grant_partition[column]),
      .west_pending         (pending[column]),
      .east_pending         (pending[column + 1])
    );

    assign chain_credit[column] = west_credit;

    if (column == 2) begin : g_to_east
      assign east_credit = chain_credit_east;
    end else begin : g_to_next
      assign east_credit = chain_credit[column + 1];
    end
  end

  // east receiver beside the context builder
  xsm_record_receiver #(.WIDTH(68)) u_east (
    .core_clk   (core_clk),
    .reset_n    (east_reset_n),
    .scan_en    (scan_en),
    .push       (chain_valid[2]),
    .push_data  (chain_word[2]),
    .pop        (beat_pop),
    .head_valid (beat_valid),
    .head_data  (beat_word),
    .credit     (chain_credit_east)
  );

  assign scan_end = chain_valid[2] && chain_word[2][67];

  xsm_record_arbiter u_arbiter (
    .core_clk        (core_clk),
    .reset_n         (east_reset_n),
    .pending         (pending[3]),
    .scan_end        (scan_end),
    .grant_valid     (grant_valid[3]),
    .grant_partition (grant_partition[3])
  );

endmodule
