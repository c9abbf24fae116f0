`timescale 1ps/1ps

module backend_tb;

  import xsm_pkg::*;

  localparam int W = WORD_WIDTH;

  logic clock = 1'b0;
  always #339 clock = ~clock;

  logic reset_n;

  // driven from the stimulus file
  logic            fft_valid;
  logic [W-1:0]    fft_real;
  logic [W-1:0]    fft_imag;
  logic [10:0]     fft_index;
  logic            pair_tag_valid;
  pair_tag_t       pair_tag;
  logic [7:0]      cfar_scale;
  logic [1:0]      cfar_guard;
  logic [31:0]     cfar_floor;
  logic            record_ready;

  // between the units
  logic                  pair_start;
  logic                  product_valid;
  logic [9:0]            product_position;
  logic signed [2*W:0]   product_pxx;
  logic signed [2*W:0]   product_pyy;
  logic signed [2*W:0]   product_cross_real;
  logic signed [2*W:0]   product_cross_imag;
  logic                  scan_busy;
  logic                  scan_read_enable;
  logic [7:0]            scan_read_address;
  logic                  scan_read_record;
  logic [127:0]          bank_pxx;
  logic [127:0]          bank_pyy;
  logic [127:0]          bank_cross_real;
  logic [127:0]          bank_cross_imag;
  logic [127:0]          reread_pxx;
  logic [127:0]          reread_pyy;
  logic                  scan_start;
  logic [7:0]            interval_count_minus_1;
  logic [4:0]            interval_shift;
  logic [47:0]           interval_timestamp;
  logic                  discard_pulse;
  logic [5:0]            record_room;
  logic [2:0]            record_reserve;
  logic [2:0]            record_drop;
  logic                  record_write;
  logic [9:0]            record_bin;
  logic [31:0]           record_noise;
  logic [31:0]           record_pxx;
  logic [31:0]           record_pyy;
  logic [31:0]           record_cross_real;
  logic [31:0]           record_cross_imag;
  logic                  scan_done;
  logic                  scan_pulse;
  logic                  record_valid;
  logic [64:0]           record_data;
  logic                  dropped_record_pulse;

  xsm_product u_product (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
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

  xsm_accumulator u_accumulator (
    .clock                  (clock),
    .reset_n                (reset_n),
    .scan_en                (1'b0),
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

  xsm_cfar u_cfar (
    .clock             (clock),
    .reset_n           (reset_n),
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

  xsm_record_buffer u_record_buffer (
    .clock                  (clock),
    .reset_n                (reset_n),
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
    .record_valid           (record_valid),
    .record_data            (record_data),
    .record_ready           (record_ready),
    .dropped_record_pulse   (dropped_record_pulse)
  );

  // stimulus: one event per line, "cycle kind a b c d" with hex fields
  //   F index real imag -   fft output
  //   T restart discard count_minus_1 timestamp
  //   C scale guard floor -
  //   R drain - - -         receiver frees entries while drain is 1
  //   E - - - -             last cycle
  int          stimulus;
  int          log_file;
  longint      event_cycle;
  string       event_kind;
  logic [63:0] field_a;
  logic [63:0] field_b;
  logic [63:0] field_c;
  logic [63:0] field_d;
  logic        more_events;

  task automatic next_event();
    int items;
    items = $fscanf(stimulus, "%d %s %h %h %h %h", event_cycle, event_kind, field_a, field_b, field_c, field_d);
    more_events = items == 6;
  endtask

  // receiver of the record port, 4 entries, one credit back for each entry freed
  int     held_beats;
  logic   drain;
  longint cycle;
  logic   running;
  logic   finished;
  int     errors;
  int     most_tags;

  initial begin
    string stimulus_path;
    string log_path;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path))
      $fatal(1, "usage: +stimulus=FILE +log=FILE");
    stimulus = $fopen(stimulus_path, "r");
    log_file = $fopen(log_path, "w");
    if (stimulus == 0 || log_file == 0)
      $fatal(1, "cannot open %s or %s", stimulus_path, log_path);

    reset_n = 1'b0;
    fft_valid = 1'b0;
    fft_real = '0;
    fft_imag = '0;
    fft_index = '0;
    pair_tag_valid = 1'b0;
    pair_tag = '0;
    cfar_scale = 8'd64;
    cfar_guard = 2'd2;
    cfar_floor = '0;
    record_ready = 1'b0;
    held_beats = 0;
    drain = 1'b1;
    cycle = 0;
    running = 1'b0;
    finished = 1'b0;
    errors = 0;
    most_tags = 0;
    next_event();
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    running = 1'b1;
    wait (finished);
    $fdisplay(log_file, "END %0d errors %0d tags %0d", cycle, errors, most_tags);
    $fclose(log_file);
    if (errors != 0)
      $fatal(1, "FAIL backend bench: %0d protocol errors", errors);
    $finish;
  end

  always @(negedge clock)
    if (running && !finished) begin
      // outputs of the last edge
      if ($isunknown({record_valid, record_data, dropped_record_pulse, scan_pulse, discard_pulse,
                      u_accumulator.bank_enable, u_product.store_enable, record_room})) begin
        $display("unknown control or output at cycle %0d", cycle);
        errors++;
      end
      if (int'(u_accumulator.tag_count) > most_tags)
        most_tags = int'(u_accumulator.tag_count);
      if (record_valid) begin
        $fdisplay(log_file, "B %0d %017h", cycle, record_data);
        if (held_beats == RECORD_CREDITS) begin
          $display("record beat without a credit at cycle %0d", cycle);
          errors++;
        end
        held_beats++;
      end
      if (dropped_record_pulse)
        $fdisplay(log_file, "D %0d", cycle);
      if (scan_pulse)
        $fdisplay(log_file, "S %0d", cycle);
      if (discard_pulse)
        $fdisplay(log_file, "X %0d", cycle);
      if (scan_start)
        $fdisplay(log_file, "A %0d", cycle);
      if (scan_done)
        $fdisplay(log_file, "Z %0d", cycle);
      if (scan_read_enable)
        $fdisplay(log_file, "M %0d %0d %0d", cycle, scan_read_address, scan_read_record);

      // inputs for the next edge
      fft_valid = 1'b0;
      pair_tag_valid = 1'b0;
      while (more_events && event_cycle == cycle) begin
        case (event_kind)
          "F": begin
            fft_valid = 1'b1;
            fft_index = field_a[10:0];
            fft_real = field_b[W-1:0];
            fft_imag = field_c[W-1:0];
          end
          "T": begin
            pair_tag_valid = 1'b1;
            pair_tag.restart = field_a[0];
            pair_tag.discard = field_b[0];
            pair_tag.count_minus_1 = field_c[7:0];
            pair_tag.timestamp = field_d[47:0];
          end
          "C": begin
            cfar_scale = field_a[7:0];
            cfar_guard = field_b[1:0];
            cfar_floor = field_c[31:0];
          end
          "R": drain = field_a[0];
          "E": finished = 1'b1;
          default: begin
            $display("unknown event %s", event_kind);
            errors++;
          end
        endcase
        next_event();
      end
      record_ready = drain && held_beats > 0;
      if (record_ready)
        held_beats--;
      cycle++;
    end

endmodule
