module xsm_top (
  input  logic         core_clk,
  input  logic         sample_clk,
  input  logic         core_rst_n,
  input  logic         sample_rst_n,
  input  logic [383:0] tap_data,
  input  logic [5:0]   tap_valid,
  input  logic [63:0]  control_tdata,
  input  logic [7:0]   control_tkeep,
  input  logic         control_tlast,
  input  logic         control_tvalid,
  output logic         control_tready,
  output logic [63:0]  context_tdata,
  output logic [7:0]   context_tkeep,
  output logic         context_tlast,
  output logic         context_tvalid,
  input  logic         context_tready,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // resets
  logic       east_reset_n;
  logic [2:0] column_reset_n;
  logic [5:0] part_reset_n;
  logic [2:0] fifo_read_reset_n;
  logic [2:0] fifo_write_reset_n;

  xsm_reset u_reset (
    .core_clk           (core_clk),
    .sample_clk         (sample_clk),
    .core_rst_n         (core_rst_n),
    .sample_rst_n       (sample_rst_n),
    .east_reset_n       (east_reset_n),
    .column_reset_n     (column_reset_n),
    .part_reset_n       (part_reset_n),
    .fifo_read_reset_n  (fifo_read_reset_n),
    .fifo_write_reset_n (fifo_write_reset_n)
  );

  // tap FIFOs, feed k in the spine under column k mod 3
  logic [5:0]       sample_valid;
  logic [5:0]       sample_restart;
  logic [5:0][63:0] sample_data;
  logic [5:0]       loss;

  for (genvar k = 0; k < 6; k++) begin : g_feed
    xsm_tap_fifo u_tap_fifo (
      .sample_clk     (sample_clk),
      .write_reset_n  (fifo_write_reset_n[k % 3]),
      .tap_valid      (tap_valid[k]),
      .tap_data       (tap_data[64 * k +: 64]),
      .core_clk       (core_clk),
      .read_reset_n   (fifo_read_reset_n[k % 3]),
      .scan_en        (scan_en),
      .sample_valid   (sample_valid[k]),
      .sample_restart (sample_restart[k]),
      .sample_data    (sample_data[k]),
      .loss           (loss[k])
    );
  end

  // control decoder, top registers and config bus
  logic        access_valid;
  logic        access_broadcast;
  logic [2:0]  access_target;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic        answer_valid;
  logic [31:0] answer_data;
  logic        top_read;
  logic [9:0]  top_address;
  logic [31:0] top_read_data;
  logic        ack_valid;
  logic [63:0] ack_data;
  logic        ack_last;
  logic        ack_pop;

  xsm_control_decoder u_control_decoder (
    .core_clk          (core_clk),
    .reset_n           (east_reset_n),
    .scan_en           (scan_en),
    .control_tdata     (control_tdata),
    .control_tlast     (control_tlast),
    .control_tvalid    (control_tvalid),
    .control_tready    (control_tready),
    .access_valid      (access_valid),
    .access_broadcast  (access_broadcast),
    .access_target     (access_target),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .answer_valid      (answer_valid),
    .answer_data       (answer_data),
    .top_read          (top_read),
    .top_address       (top_address),
    .top_read_data     (top_read_data),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .ack_last          (ack_last),
    .ack_pop           (ack_pop)
  );

  xsm_top_registers u_top_registers (
    .core_clk     (core_clk),
    .reset_n      (east_reset_n),
    .loss         (loss),
    .read         (top_read),
    .read_address (top_address),
    .read_data    (top_read_data)
  );

  logic [5:0]       config_valid;
  logic [5:0]       config_write;
  logic [5:0][9:0]  config_address;
  logic [5:0][31:0] config_write_data;
  logic [5:0]       config_read_valid;
  logic [5:0][31:0] config_read_data;

  xsm_config_bus u_config_bus (
    .core_clk          (core_clk),
    .column_reset_n    (column_reset_n),
    .access_valid      (access_valid),
    .access_broadcast  (access_broadcast),
    .access_target     (access_target),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .answer_valid      (answer_valid),
    .answer_data       (answer_data),
    .config_valid      (config_valid),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_read_valid (config_read_valid),
    .config_read_data  (config_read_data)
  );

  // record merge and context builder
  logic [5:0]       record_valid;
  logic [5:0][64:0] record_data;
  logic [5:0]       record_ready;
  logic             merged_valid;
  logic [67:0]      merged_word;
  logic             merged_pop;

  xsm_record_merge u_record_merge (
    .core_clk       (core_clk),
    .column_reset_n (column_reset_n),
    .east_reset_n   (east_reset_n),
    .scan_en        (scan_en),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_ready   (record_ready),
    .beat_valid     (merged_valid),
    .beat_word      (merged_word),
    .beat_pop       (merged_pop)
  );

  xsm_context_builder u_context_builder (
    .core_clk       (core_clk),
    .reset_n        (east_reset_n),
    .record_valid   (merged_valid),
    .record_word    (merged_word),
    .record_pop     (merged_pop),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .ack_last       (ack_last),
    .ack_pop        (ack_pop),
    .context_tdata  (context_tdata),
    .context_tkeep  (context_tkeep),
    .context_tlast  (context_tlast),
    .context_tvalid (context_tvalid),
    .context_tready (context_tready)
  );

  // partitions, scan chains run part0, part1, part2, part5, part4, part3
  logic [7:0] scan_part0;
  logic [7:0] scan_part1;
  logic [7:0] scan_part2;
  logic [7:0] scan_part3;
  logic [7:0] scan_part4;
  logic [7:0] scan_part5;

  xsm_part u_part0 (
    .core_clk          (core_clk),
    .core_rst_n        (part_reset_n[0]),
    .sample_valid      (sample_valid[0]),
    .sample_restart    (sample_restart[0]),
    .sample_data       (sample_data[0]),
    .config_valid      (config_valid[0]),
    .config_write      (config_write[0]),
    .config_address    (config_address[0]),
    .config_write_data (config_write_data[0]),
    .config_read_data  (config_read_data[0]),
    .config_read_valid (config_read_valid[0]),
    .record_valid      (record_valid[0]),
    .record_ready      (record_ready[0]),
    .record_data       (record_data[0]),
    .record_overflow   (),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_part0)
  );

  xsm_part u_part1 (
    .core_clk          (core_clk),
    .core_rst_n        (part_reset_n[1]),
    .sample_valid      (sample_valid[1]),
    .sample_restart    (sample_restart[1]),
    .sample_data       (sample_data[1]),
    .config_valid      (config_valid[1]),
    .config_write      (config_write[1]),
    .config_address    (config_address[1]),
    .config_write_data (config_write_data[1]),
    .config_read_data  (config_read_data[1]),
    .config_read_valid (config_read_valid[1]),
    .record_valid      (record_valid[1]),
    .record_ready      (record_ready[1]),
    .record_data       (record_data[1]),
    .record_overflow   (),
    .scan_en           (scan_en),
    .scan_in           (scan_part0),
    .scan_out          (scan_part1)
  );

  xsm_part u_part2 (
    .core_clk          (core_clk),
    .core_rst_n        (part_reset_n[2]),
    .sample_valid      (sample_valid[2]),
    .sample_restart    (sample_restart[2]),
    .sample_data       (sample_data[2]),
    .config_valid      (config_valid[2]),
    .config_write      (config_write[2]),
    .config_address    (config_address[2]),
    .config_write_data (config_write_data[2]),
    .config_read_data  (config_read_data[2]),
    .config_read_valid (config_read_valid[2]),
    .record_valid      (record_valid[2]),
    .record_ready      (record_ready[2]),
    .record_data       (record_data[2]),
    .record_overflow   (),
    .scan_en           (scan_en),
    .scan_in           (scan_part1),
    .scan_out          (scan_part2)
  );

  xsm_part u_part3 (
    .core_clk          (core_clk),
    .core_rst_n        (part_reset_n[3]),
    .sample_valid      (sample_valid[3]),
    .sample_restart    (sample_restart[3]),
    .sample_data       (sample_data[3]),
    .config_valid      (config_valid[3]),
    .config_write      (config_write[3]),
    .config_address    (config_address[3]),
    .config_write_data (config_write_data[3]),
    .config_read_data  (config_read_data[3]),
    .config_read_valid (config_read_valid[3]),
    .record_valid      (record_valid[3]),
    .record_ready      (record_ready[3]),
    .record_data       (record_data[3]),
    .record_overflow   (),
    .scan_en           (scan_en),
    .scan_in           (scan_part4),
    .scan_out          (scan_part3)
  );

  xsm_part u_part4 (
    .core_clk          (core_clk),
    .core_rst_n        (part_reset_n[4]),
    .sample_valid      (sample_valid[4]),
    .sample_restart    (sample_restart[4]),
    .sample_data       (sample_data[4]),
    .config_valid      (config_valid[4]),
    .config_write      (config_write[4]),
    .config_address    (config_address[4]),
    .config_write_data (config_write_data[4]),
    .config_read_data  (config_read_data[4]),
    .config_read_valid (config_read_valid[4]),
    .record_valid      (record_valid[4]),
    .record_ready      (record_ready[4]),
    .record_data       (record_data[4]),
    .record_overflow   (),
    .scan_en           (scan_en),
    .scan_in           (scan_part5),
    .scan_out          (scan_part4)
  );

  xsm_part u_part5 (
    .core_clk          (core_clk),
    .core_rst_n        (part_reset_n[5]),
    .sample_valid      (sample_valid[5]),
    .sample_restart    (sample_restart[5]),
    .sample_data       (sample_data[5]),
    .config_valid      (config_valid[5]),
    .config_write      (config_write[5]),
    .config_address    (config_address[5]),
    .config_write_data (config_write_data[5]),
    .config_read_data  (config_read_data[5]),
    .config_read_valid (config_read_valid[5]),
    .record_valid      (record_valid[5]),
    .record_ready      (record_ready[5]),
    .record_data       (record_data[5]),
    .record_overflow   (),
    .scan_en           (scan_en),
    .scan_in           (scan_part2),
    .scan_out          (scan_part5)
  );

  // chains 8 and 9 hold the top's own flops, stitched after synthesis
  assign scan_out = {2'b00, scan_part3};

endmodule
