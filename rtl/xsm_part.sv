module xsm_part
  import xsm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        sample_valid,
  input  logic        sample_restart,
  input  logic [63:0] sample_data,

  input  logic        config_valid,
  input  logic        config_write,
  input  logic [9:0]  config_address,
  input  logic [31:0] config_write_data,
  output logic [31:0] config_read_data,
  output logic        config_read_valid,

  output logic        record_valid,
  input  logic        record_ready,
  output logic [64:0] record_data,
  output logic        record_overflow,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // edge registers
  logic        sample_valid_q;
  logic        sample_restart_q;
  logic [63:0] sample_data_q;
  logic        config_valid_q;
  logic        config_write_q;
  logic [9:0]  config_address_q;
  logic [31:0] config_write_data_q;
  logic        record_ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sample_valid_q <= 1'b0;
      config_valid_q <= 1'b0;
      record_ready_q <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
      config_valid_q <= config_valid;
      record_ready_q <= record_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    sample_restart_q    <= sample_restart;
    sample_data_q       <= sample_data;
    config_write_q      <= config_write;
    config_address_q    <= config_address;
    config_write_data_q <= config_write_data;
  end

  // registers
  logic        window_access;
  logic        window_write;
  logic [7:0]  window_address;
  logic [31:0] window_write_data;
  logic [31:0] window_read_data;
  logic        average_write;
  logic [7:0]  average_count;
  logic [7:0]  cfar_scale;
  logic [1:0]  cfar_guard;
  logic [31:0] cfar_floor;
  logic        lost_sample_pulse;
  logic        dropped_record_pulse;
  logic        scan_pulse;
  logic        discard_pulse;

  xsm_registers u_registers (
    .clock                (core_clk),
    .reset_n              (core_rst_n),
    .config_valid         (config_valid_q),
    .config_write         (config_write_q),
    .config_address       (config_address_q),
    .config_write_data    (config_write_data_q),
    .config_read_valid    (config_read_valid),
    .config_read_data     (config_read_data),
    .window_access        (window_access),
    .window_write         (window_write),
    .window_address       (window_address),
    .window_write_data    (window_write_data),
    .window_read_data     (window_read_data),
    .average_write        (average_write),
    .average_count        (average_count),
    .cfar_scale           (cfar_scale),
    .cfar_guard           (cfar_guard),
    .cfar_floor           (cfar_floor),
    .lost_sample_pulse    (lost_sample_pulse),
    .dropped_record_pulse (dropped_record_pulse),
    .scan_pulse           (scan_pulse),
    .discard_pulse        (discard_pulse)
  );

  // framer
  logic                  frame_valid;
  logic [WORD_WIDTH-1:0] frame_real;
  logic [WORD_WIDTH-1:0] frame_imag;
  logic                  pair_tag_valid;
  pair_tag_t             pair_tag;

  xsm_framer u_framer (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .scan_en           (scan_en),
    .sample_valid      (sample_valid_q),
    .sample_restart    (sample_restart_q),
    .sample_data       (sample_data_q),
    .window_access     (window_access),
    .window_write      (window_write),
    .window_address    (window_address),
    .window_write_data (window_write_data),
    .window_read_data  (window_read_data),
    .average_write     (average_write),
    .average_count     (average_count),
    .frame_valid       (frame_valid),
    .frame_real        (frame_real),
    .frame_imag        (frame_imag),
    .pair_tag_valid    (pair_tag_valid),
    .pair_tag          (pair_tag),
    .lost_sample_pulse (lost_sample_pulse)
  );

  // fft
  logic                         fft_valid;
  logic signed [WORD_WIDTH-1:0] fft_real;
  logic signed [WORD_WIDTH-1:0] fft_imag;
  logic [10:0]                  fft_index;

  xsm_fft u_fft (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (frame_valid),
    .in_real   (frame_real),
    .in_imag   (frame_imag),
    .out_valid (fft_valid),
    .out_real  (fft_real),
    .out_imag  (fft_imag),
    .out_index (fft_index)
  );

  // product
  logic                         pair_start;
  logic                         product_valid;
  logic [9:0]                   product_position;
  logic signed [2*WORD_WIDTH:0] product_pxx;
  logic signed [2*WORD_WIDTH:0] product_pyy;
  logic signed [2*WORD_WIDTH:0] product_cross_real;
  logic signed [2*WORD_WIDTH:0] product_cross_imag;

  xsm_product u_product (
    .clock              (core_clk),
    .reset_n            (core_rst_n),
    .scan_en            (scan_en),
    .fft_valid          (fft_valid),
    .fft_real           (fft_real),
    .fft_imag           (fft_imag),
    .fft_index          (fft_index),
    .pair_start         (pair_start),
    .product_valid      (product_valid),
    .product_position   (product_position),
    .product_pxx        (product_pxx),
    .product_pyy        (product_pyy),
    .product_cross_real (product_cross_real),
    .product_cross_imag (product_cross_imag)
  );

  // accumulator
  logic         scan_busy;
  logic         scan_read_enable;
  logic [7:0]   scan_read_address;
  logic         scan_read_record;
  logic [127:0] bank_pxx;
  logic [127:0] bank_pyy;
  logic [127:0] bank_cross_real;
  logic [127:0] bank_cross_imag;
  logic [127:0] reread_pxx;
  logic [127:0] reread_pyy;
  logic         scan_start;
  logic [7:0]   interval_count_minus_1;
  logic [4:0]   interval_shift;
  logic [47:0]  interval_timestamp;

  xsm_accumulator u_accumulator (
    .clock                  (core_clk),
    .reset_n                (core_rst_n),
    .scan_en                (scan_en),
    .pair_tag_valid         (pair_tag_valid),
    .pair_tag               (pair_tag),
    .pair_start             (pair_start),
    .product_valid          (product_valid),
    .product_position       (product_position),
    .product_pxx            (product_pxx),
    .product_pyy            (product_pyy),
    .product_cross_real     (product_cross_real),
    .product_cross_imag     (product_cross_imag),
    .scan_busy              (scan_busy),
    .scan_read_enable       (scan_read_enable),
    .scan_read_address      (scan_read_address),
    .scan_read_record       (scan_read_record),
    .bank_pxx               (bank_pxx),
    .bank_pyy               (bank_pyy),
    .bank_cross_real        (bank_cross_real),
    .bank_cross_imag        (bank_cross_imag),
    .reread_pxx             (reread_pxx),
    .reread_pyy             (reread_pyy),
    .scan_start             (scan_start),
    .interval_count_minus_1 (interval_count_minus_1),
    .interval_shift         (interval_shift),
    .interval_timestamp     (interval_timestamp),
    .discard_pulse          (discard_pulse)
  );

  // cfar
  logic [5:0]  record_room;
  logic [2:0]  record_reserve;
  logic [2:0]  record_drop;
  logic        record_write;
  logic [9:0]  record_bin;
  logic [31:0] record_noise;
  logic [31:0] record_pxx;
  logic [31:0] record_pyy;
  logic [31:0] record_cross_real;
  logic [31:0] record_cross_imag;
  logic        scan_done;

  xsm_cfar u_cfar (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .scan_start        (scan_start),
    .cfar_scale        (cfar_scale),
    .cfar_guard        (cfar_guard),
    .cfar_floor        (cfar_floor),
    .scan_busy         (scan_busy),
    .scan_read_enable  (scan_read_enable),
    .scan_read_address (scan_read_address),
    .scan_read_record  (scan_read_record),
    .bank_pxx          (bank_pxx),
    .bank_pyy          (bank_pyy),
    .bank_cross_real   (bank_cross_real),
    .bank_cross_imag   (bank_cross_imag),
    .reread_pxx        (reread_pxx),
    .reread_pyy        (reread_pyy),
    .record_room       (record_room),
    .record_reserve    (record_reserve),
    .record_drop       (record_drop),
    .record_write      (record_write),
    .record_bin        (record_bin),
    .record_noise      (record_noise),
    .record_pxx        (record_pxx),
    .record_pyy        (record_pyy),
    .record_cross_real (record_cross_real),
    .record_cross_imag (record_cross_imag),
    .scan_done         (scan_done),
    .scan_pulse        (scan_pulse)
  );

  // record buffer
  logic        buffer_valid;
  logic [64:0] buffer_data;

  xsm_record_buffer u_record_buffer (
    .clock                  (core_clk),
    .reset_n                (core_rst_n),
    .scan_start             (scan_start),
    .interval_count_minus_1 (interval_count_minus_1),
    .interval_shift         (interval_shift),
    .interval_timestamp     (interval_timestamp),
    .scan_done              (scan_done),
    .record_room            (record_room),
    .record_reserve         (record_reserve),
    .record_drop            (record_drop),
    .record_write           (record_write),
    .record_bin             (record_bin),
    .record_noise           (record_noise),
    .record_pxx             (record_pxx),
    .record_pyy             (record_pyy),
    .record_cross_real      (record_cross_real),
    .record_cross_imag      (record_cross_imag),
    .record_valid           (buffer_valid),
    .record_data            (buffer_data),
    .record_ready           (record_ready_q),
    .dropped_record_pulse   (dropped_record_pulse)
  );

  // output edge registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      record_valid    <= 1'b0;
      record_overflow <= 1'b0;
    end else begin
      record_valid    <= buffer_valid;
      record_overflow <= dropped_record_pulse;
    end
  end

  always_ff @(posedge core_clk)
    record_data <= buffer_data;

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
