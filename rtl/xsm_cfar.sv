module xsm_cfar
  import xsm_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,

  input  logic         scan_start,
  input  logic [7:0]   cfar_scale,
  input  logic [1:0]   cfar_guard,
  input  logic [31:0]  cfar_floor,

  output logic         scan_busy,
  output logic         scan_read_enable,
  output logic [7:0]   scan_read_address,
  output logic         scan_read_record,
  input  logic [127:0] bank_pxx,
  input  logic [127:0] bank_pyy,
  input  logic [127:0] bank_cross_real,
  input  logic [127:0] bank_cross_imag,
  input  logic [127:0] reread_pxx,
  input  logic [127:0] reread_pyy,

  input  logic [5:0]   record_room,
  output logic [2:0]   record_reserve,
  output logic [2:0]   record_drop,
  output logic         record_write,
  output logic [9:0]   record_bin,
  output logic [31:0]  record_noise,
  output logic [31:0]  record_pxx,
  output logic [31:0]  record_pyy,
  output logic [31:0]  record_cross_real,
  output logic [31:0]  record_cross_imag,
  output logic         scan_done,
  output logic         scan_pulse
);

  localparam int TRAINING = CFAR_TRAINING;
  localparam int SPAN = 2 * (3 + TRAINING) + 1;
  localparam int NOISE_WIDTH = 33 + $clog2(TRAINING);

  typedef enum logic [1:0] {
    PHASE_MAIN,
    PHASE_BEFORE,
    PHASE_AFTER
  } phase_t;

  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_WAIT,
    EMIT_SEND
  } emit_t;

  function automatic logic [2:0] count_ones(logic [3:0] value);
    return 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]);
  endfunction

  // settings latched at scan start
  logic [1:0]  guard;
  logic [7:0]  scale;
  logic [31:0] floor;

  always_ff @(posedge clock)
    if (scan_start) begin
      guard <= cfar_guard;
      scale <= cfar_scale;
      floor <= cfar_floor;
    end

  logic run;
  logic reread;

  // read sequence: words 256 - (G+8) to 255, 0 to 255, 0 to G+7
  logic [8:0] read_count;
  logic [7:0] read_address;
  logic [8:0] read_total;
  logic       reads_done;
  logic       main_read;
  phase_t     main_phase;

  assign read_total = 9'(256 + 2 * TRAINING) + {6'd0, guard, 1'b0};
  assign reads_done = read_count == read_total;
  assign main_read = scan_busy && run && !reread && !reads_done;

  always_comb
    if (read_count < 9'(TRAINING) + 9'(guard))
      main_phase = PHASE_BEFORE;
    else if (read_count >= 9'(256 + TRAINING) + 9'(guard))
      main_phase = PHASE_AFTER;
    else
      main_phase = PHASE_MAIN;

  logic   read_valid;
  phase_t read_phase;
  logic   data_valid;
  phase_t data_phase;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= main_read;
      data_valid <= read_valid || (data_valid && !run);
    end
    if (scan_start) begin
      read_count <= '0;
      read_address <= 8'd0 - 8'(TRAINING) - 8'(cfar_guard);
    end else if (main_read) begin
      read_count <= read_count + 9'd1;
      read_address <= read_address + 8'd1;
    end
    if (main_read)
      read_phase <= main_phase;
    if (read_valid)
      data_phase <= read_phase;
  end

  // statistic of the four lanes, turned by a quarter where the sequence wraps around bin 0
  logic [3:0][31:0] statistic;
  logic             x_valid;
  logic [3:0][31:0] x_value;

  always_comb
    for (int lane = 0; lane < 4; lane++)
      statistic[lane] = 32'((33'(bank_pxx[32 * lane +: 32]) + 33'(bank_pyy[32 * lane +: 32])) >> 1);

  always_ff @(posedge clock) begin
    if (!reset_n)
      x_valid <= 1'b0;
    else if (run)
      x_valid <= data_valid;
    if (run && data_valid)
      for (int lane = 0; lane < 4; lane++)
        case (data_phase)
          PHASE_BEFORE: x_value[lane] <= statistic[(lane + 3) % 4];
          PHASE_AFTER:  x_value[lane] <= statistic[(lane + 1) % 4];
          default:      x_value[lane] <= statistic[lane];
        endcase
  end

  // sliding window: right cells at 0 to 7, the bin under test at G+8, left cells at 2G+9 to 2G+16.
  // both sums are kept as a sum and a carry row, so an update is two carry-save steps: add the
  // cell that enters, and subtract the one that leaves as its complement plus one in the free
  // carry bit.
  function automatic logic [1:0][NOISE_WIDTH-1:0] compress_sum(logic [NOISE_WIDTH-1:0] first,
                                                               logic [NOISE_WIDTH-1:0] second,
                                                               logic [NOISE_WIDTH-1:0] third);
    compress_sum[0] = first ^ second ^ third;
    compress_sum[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  function automatic logic [1:0][NOISE_WIDTH-1:0] update(logic [1:0][NOISE_WIDTH-1:0] total,
                                                         logic [31:0] entering,
                                                         logic [31:0] leaving);
    logic [1:0][NOISE_WIDTH-1:0] added;
    added = compress_sum(total[0], total[1], NOISE_WIDTH'(entering));
    update = compress_sum(added[0], added[1], ~NOISE_WIDTH'(leaving));
    update[1][0] = 1'b1;
  endfunction

  logic [SPAN-1:0][3:0][31:0]         window;
  logic [8:0]                         shifted;
  logic                               right_full;
  logic                               left_entered;
  logic                               left_full;
  logic [3:0][1:0][NOISE_WIDTH-1:0]   right_sum;
  logic [3:0][1:0][NOISE_WIDTH-1:0]   left_sum;
  logic [3:0][31:0]                   right_leaving;
  logic [3:0][31:0]                   left_entering;
  logic [3:0][31:0]                   left_leaving;
  logic                               shift;
  logic                               w_valid;
  logic [7:0]                         w_word;

  assign shift = run && x_valid;

  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      right_leaving[lane] = right_full ? window[TRAINING - 1][lane] : 32'd0;
      left_entering[lane] = left_entered ? window[TRAINING + 2 * int'(guard)][lane] : 32'd0;
      left_leaving[lane] = left_full ? window[2 * TRAINING + 2 * int'(guard)][lane] : 32'd0;
    end

  always_ff @(posedge clock) begin
    if (!reset_n)
      w_valid <= 1'b0;
    else if (run)
      w_valid <= x_valid && shifted >= 9'(2 * TRAINING) + 9'({guard, 1'b0});
    if (scan_start) begin
      shifted <= '0;
      right_full <= 1'b0;
      left_entered <= 1'b0;
      left_full <= 1'b0;
      right_sum <= '0;
      left_sum <= '0;
    end else if (shift) begin
      shifted <= shifted + 9'd1;
      right_full <= shifted >= 9'(TRAINING - 1);
      left_entered <= shifted >= 9'(TRAINING) + 9'({guard, 1'b0});
      left_full <= shifted >= 9'(2 * TRAINING) + 9'({guard, 1'b0});
      window <= {window[SPAN-2:0], x_value};
      for (int lane = 0; lane < 4; lane++) begin
        right_sum[lane] <= update(right_sum[lane], x_value[lane], right_leaving[lane]);
        left_sum[lane] <= update(left_sum[lane], left_entering[lane], left_leaving[lane]);
      end
    end
    if (shift)
      w_word <= 8'(shifted - 9'(2 * TRAINING) - 9'({guard, 1'b0}));
  end

  // noise sum and floor test
  logic                        s_valid;
  logic [3:0][NOISE_WIDTH-1:0] s_sum;
  logic [3:0][31:0]            s_x;
  logic [3:0]                  s_above;
  logic [7:0]                  s_word;
  logic [3:0][31:0]            tested;

  always_comb
    for (int lane = 0; lane < 4; lane++)
      tested[lane] = window[TRAINING + int'(guard)][lane];

  always_ff @(posedge clock) begin
    if (!reset_n)
      s_valid <= 1'b0;
    else if (run)
      s_valid <= w_valid;
    if (run && w_valid) begin
      s_word <= w_word;
      for (int lane = 0; lane < 4; lane++) begin
        s_sum[lane] <= left_sum[lane][0] + left_sum[lane][1] + right_sum[lane][0] + right_sum[lane][1];
        s_x[lane] <= tested[lane];
        s_above[lane] <= tested[lane] > floor;
      end
    end
  end

  // threshold multiply, first stage: S scale reduced to a sum and a carry row
  localparam int THRESHOLD = NOISE_WIDTH + 8 + 1;

  function automatic logic [1:0][THRESHOLD-1:0] compress_threshold(logic [THRESHOLD-1:0] first,
                                                                   logic [THRESHOLD-1:0] second,
                                                                   logic [THRESHOLD-1:0] third);
    compress_threshold[0] = first ^ second ^ third;
    compress_threshold[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic [3:0][1:0][THRESHOLD-1:0] threshold;

  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      logic [THRESHOLD-1:0]      row [8];
      logic [1:0][THRESHOLD-1:0] first;
      logic [1:0][THRESHOLD-1:0] second;
      logic [1:0][THRESHOLD-1:0] third;
      logic [1:0][THRESHOLD-1:0] fourth;
      logic [1:0][THRESHOLD-1:0] fifth;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        row[bit_index] = scale[bit_index] ? THRESHOLD'(s_sum[lane]) << bit_index : '0;
      first = compress_threshold(row[0], row[1], row[2]);
      second = compress_threshold(row[3], row[4], row[5]);
      third = compress_threshold(first[0], first[1], second[0]);
      fourth = compress_threshold(second[1], row[6], row[7]);
      fifth = compress_threshold(third[0], third[1], fourth[0]);
      threshold[lane] = compress_threshold(fifth[0], fifth[1], fourth[1]);
    end

  logic                            m1_valid;
  logic [3:0][1:0][THRESHOLD-1:0]  m1_threshold;
  logic [3:0][31:0]                m1_x;
  logic [3:0]                      m1_above;
  logic [3:0][31:0]                m1_noise;
  logic [7:0]                      m1_word;

  always_ff @(posedge clock) begin
    if (!reset_n)
      m1_valid <= 1'b0;
    else if (run)
      m1_valid <= s_valid;
    if (run && s_valid) begin
      m1_word <= s_word;
      m1_x <= s_x;
      m1_above <= s_above;
      m1_threshold <= threshold;
      for (int lane = 0; lane < 4; lane++)
        m1_noise[lane] <= 32'(s_sum[lane] >> 4);
    end
  end

  // second stage and compare: x 256 > S scale, as x 256 - S scale - 1 >= 0 with the sum
  // and carry rows exact modulo 2^THRESHOLD
  logic             m2_valid;
  logic [3:0]       m2_flag;
  logic             m2_any;
  logic [3:0]       m1_flag;
  logic [3:0][31:0] m2_noise;
  logic [7:0]       m2_word;

  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      logic [THRESHOLD-1:0] difference;
      difference = (THRESHOLD'(m1_x[lane]) << 8) - m1_threshold[lane][0] - m1_threshold[lane][1]
                   - THRESHOLD'(1);
      m1_flag[lane] = m1_above[lane] && !difference[THRESHOLD-1];
    end

  always_ff @(posedge clock) begin
    if (!reset_n)
      m2_valid <= 1'b0;
    else if (run)
      m2_valid <= m1_valid;
    if (run && m1_valid) begin
      m2_word <= m1_word;
      m2_noise <= m1_noise;
      m2_flag <= m1_flag;
      m2_any <= m1_flag != 4'b0000;
    end
  end

  // flagged word: keep the records that fit, re-read the word from all four banks for them.
  // the first flagged lane is kept whenever there is room, so the re-read needs no lane count.
  logic [3:0] flag;
  logic [3:0] stored;

  assign flag = m2_valid ? m2_flag : 4'b0000;

  always_comb begin
    logic [2:0] ahead;
    ahead = '0;
    for (int lane = 0; lane < 4; lane++) begin
      stored[lane] = flag[lane] && 6'(ahead) < record_room;
      ahead = ahead + 3'(flag[lane]);
    end
  end

  assign reread = run && m2_valid && m2_any && record_room != 6'd0;
  assign record_reserve = run ? count_ones(stored) : 3'd0;
  assign record_drop = run ? count_ones(flag & ~stored) : 3'd0;

  assign scan_read_enable = main_read || reread;
  assign scan_read_record = reread;
  assign scan_read_address = reread ? m2_word : read_address;

  // records, one per cycle from the registered re-read
  emit_t            emit_state;
  logic [3:0]       emit_mask;
  logic [7:0]       emit_word;
  logic [3:0][31:0] emit_noise;
  logic [3:0]       emit_lowest;
  logic [1:0]       emit_lane;
  logic             emit_last;

  assign emit_lowest = emit_mask & (~emit_mask + 4'd1);
  assign emit_last = (emit_mask & (emit_mask - 4'd1)) == 4'b0000;
  assign run = emit_state == EMIT_IDLE || (emit_state == EMIT_SEND && emit_last);

  always_comb begin
    emit_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--)
      if (emit_mask[lane])
        emit_lane = 2'(lane);
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      emit_state <= EMIT_IDLE;
    else if (reread)
      emit_state <= EMIT_WAIT;
    else if (emit_state == EMIT_WAIT)
      emit_state <= EMIT_SEND;
    else if (emit_state == EMIT_SEND && emit_last)
      emit_state <= EMIT_IDLE;
    if (reread) begin
      emit_mask <= stored;
      emit_word <= m2_word;
      emit_noise <= m2_noise;
    end else if (emit_state == EMIT_SEND) begin
      emit_mask <= emit_mask & ~emit_lowest;
    end
  end

  assign record_write = emit_state == EMIT_SEND;
  assign record_bin = {emit_lane, emit_word};
  assign record_noise = emit_noise[emit_lane];
  assign record_pxx = reread_pxx[32 * emit_lane +: 32];
  assign record_pyy = reread_pyy[32 * emit_lane +: 32];
  assign record_cross_real = bank_cross_real[32 * emit_lane +: 32];
  assign record_cross_imag = bank_cross_imag[32 * emit_lane +: 32];

  // scan state
  logic scan_end;

  assign scan_end = scan_busy && reads_done && !read_valid && !data_valid && !x_valid && !w_valid
                    && !s_valid && !m1_valid && !m2_valid && emit_state == EMIT_IDLE;

  always_ff @(posedge clock)
    if (!reset_n) begin
      scan_busy <= 1'b0;
      scan_done <= 1'b0;
      scan_pulse <= 1'b0;
    end else begin
      scan_pulse <= scan_start;
      scan_done <= scan_end;
      if (scan_start)
        scan_busy <= 1'b1;
      else if (scan_end)
        scan_busy <= 1'b0;
    end

  // Checks, for simulation only. They are armed by the first reset, since before it the
  // registers hold whatever state the simulation starts from.
`ifndef SYNTHESIS
  bit checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clock)
    if (!reset_n)
      checks_armed <= 1'b1;

  always_ff @(posedge clock)
    if (reset_n && checks_armed) begin
      assert (!(scan_start && scan_busy));
      assert (!(read_valid && data_valid && !run));
    end

`endif

endmodule
