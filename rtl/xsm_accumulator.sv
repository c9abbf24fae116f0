module xsm_accumulator
  import xsm_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         pair_tag_valid,
  input  pair_tag_t                    pair_tag,

  input  logic                         pair_start,
  input  logic                         product_valid,
  input  logic [9:0]                   product_position,
  input  logic signed [2*WORD_WIDTH:0] product_pxx,
  input  logic signed [2*WORD_WIDTH:0] product_pyy,
  input  logic signed [2*WORD_WIDTH:0] product_cross_real,
  input  logic signed [2*WORD_WIDTH:0] product_cross_imag,

  input  logic                         scan_busy,
  input  logic                         scan_read_enable,
  input  logic [7:0]                   scan_read_address,
  input  logic                         scan_read_record,
  output logic [127:0]                 bank_pxx,
  output logic [127:0]                 bank_pyy,
  output logic [127:0]                 bank_cross_real,
  output logic [127:0]                 bank_cross_imag,
  output logic [127:0]                 reread_pxx,
  output logic [127:0]                 reread_pyy,

  output logic                         scan_start,
  output logic [7:0]                   interval_count_minus_1,
  output logic [4:0]                   interval_shift,
  output logic [47:0]                  interval_timestamp,
  output logic                         discard_pulse
);

  localparam int W = WORD_WIDTH;
  localparam int P = 2 * W + 1;
  localparam int TAG_DEPTH = 3;

  function automatic logic [7:0] reverse_word(logic [7:0] value);
    for (int i = 0; i < 8; i++)
      reverse_word[i] = value[7 - i];
  endfunction

  function automatic logic [4:0] shift_for(logic [7:0] count_minus_1);
    int length;
    int shift;
    length = 0;
    for (int i = 0; i < 8; i++)
      if (count_minus_1[i])
        length = i + 1;
    shift = 2 * W + length - 31;
    return shift < 0 ? 5'd0 : 5'(shift);
  endfunction

  // pair tags
  pair_tag_t  tag_queue [TAG_DEPTH];
  logic [1:0] tag_count;
  pair_tag_t  head;

  assign head = tag_queue[0];

  always_ff @(posedge clock) begin
    if (!reset_n)
      tag_count <= '0;
    else
      tag_count <= tag_count + 2'(pair_tag_valid) - 2'(pair_start);
    if (pair_start)
      for (int i = 0; i < TAG_DEPTH - 1; i++)
        tag_queue[i] <= tag_queue[i + 1];
    if (pair_tag_valid)
      tag_queue[tag_count - 2'(pair_start)] <= pair_tag;
  end

  // interval state, decided when the pair's b frame arrives
  logic       interval_open;
  logic [7:0] interval_remaining;
  logic       pair_accumulate;
  logic       pair_clear;
  logic       pair_last;
  logic       begin_interval;
  logic       drop_interval;
  logic       frame_done;

  assign begin_interval = !head.discard && (head.restart || !interval_open);
  assign drop_interval = interval_open && (head.discard || head.restart);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      interval_open <= 1'b0;
      pair_accumulate <= 1'b0;
      discard_pulse <= 1'b0;
      scan_start <= 1'b0;
    end else begin
      discard_pulse <= pair_start && drop_interval;
      scan_start <= frame_done && pair_last;
      if (pair_start) begin
        interval_open <= !head.discard;
        pair_accumulate <= !head.discard;
      end else if (frame_done && pair_last) begin
        interval_open <= 1'b0;
      end
    end
    if (pair_start && !head.discard) begin
      pair_clear <= begin_interval;
      if (begin_interval) begin
        pair_last <= head.count_minus_1 == 8'd0;
        interval_remaining <= head.count_minus_1;
        interval_count_minus_1 <= head.count_minus_1;
        interval_shift <= shift_for(head.count_minus_1);
        interval_timestamp <= head.timestamp;
      end else begin
        pair_last <= interval_remaining == 8'd1;
        interval_remaining <= interval_remaining - 8'd1;
      end
    end
  end

  // scale shift over two stages: (P + 2^(s-1)) >> s is taken as ((2P >> s) + 1) >> 1, so that
  // s = 0 needs no case of its own
  logic                    shift_valid;
  logic [1:0]              shift_lane;
  logic [3:0][P+1:0]       shifted;
  logic signed [P+1:0]     doubled [4];
  logic [3:0][3:0][31:0]   scaled;

  always_comb begin
    doubled[0] = (P + 2)'(product_pxx) <<< 1;
    doubled[1] = (P + 2)'(product_pyy) <<< 1;
    doubled[2] = (P + 2)'(product_cross_real) <<< 1;
    doubled[3] = (P + 2)'(product_cross_imag) <<< 1;
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      shift_valid <= 1'b0;
    else
      shift_valid <= product_valid && pair_accumulate;
    if (product_valid && pair_accumulate) begin
      shift_lane <= {product_position[0], product_position[1]};
      for (int quantity = 0; quantity < 4; quantity++)
        shifted[quantity] <= doubled[quantity] >>> interval_shift;
    end
    if (shift_valid)
      for (int quantity = 0; quantity < 4; quantity++)
        scaled[quantity][shift_lane] <= 32'(($signed(shifted[quantity]) + 1) >>> 1);
  end

  // update slots: read when the word's last product arrives, register the read data, write.
  // the word's last scaled product is registered in the same cycle as its read data.
  logic       update_slot0;
  logic [7:0] update_word0;
  logic       update_slot1;
  logic [7:0] update_word1;
  logic       update_last1;
  logic       update_slot2;
  logic [7:0] update_word2;
  logic       update_last2;

  assign update_slot0 = product_valid && product_position[1:0] == 2'd3 && pair_accumulate;
  assign update_word0 = reverse_word(product_position[9:2]);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      update_slot1 <= 1'b0;
      update_slot2 <= 1'b0;
    end else begin
      update_slot1 <= update_slot0;
      update_slot2 <= update_slot1;
    end
    if (update_slot0) begin
      update_word1 <= update_word0;
      update_last1 <= product_position == 10'd1023;
    end
    if (update_slot1) begin
      update_word2 <= update_word1;
      update_last2 <= update_last1;
    end
  end

  assign frame_done = update_slot2 && update_last2;

  // banks: pxx, pyy, re pxy, im pxy
  logic [3:0]            bank_enable;
  logic                  bank_write;
  logic [7:0]            bank_address;
  logic [3:0][127:0]     bank_write_data;
  logic [3:0][127:0]     bank_read_data;
  logic [3:0][127:0]     bank_data;
  logic [1:0][127:0]     reread_data;
  logic [3:0]            read_pending;
  logic                  read_record;

  always_comb
    for (int bank = 0; bank < 4; bank++)
      bank_enable[bank] = (update_slot0 && !pair_clear) || update_slot2
                          || (scan_read_enable && (scan_read_record || bank < 2));

  assign bank_write = update_slot2;
  assign bank_address = update_slot2 ? update_word2 : update_slot0 ? update_word0 : scan_read_address;

  // the write path holds only the adders, the clear is applied when the read data is registered
  always_comb
    for (int bank = 0; bank < 4; bank++)
      for (int lane = 0; lane < 4; lane++)
        bank_write_data[bank][32 * lane +: 32] = bank_data[bank][32 * lane +: 32] + scaled[bank][lane];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    xsm_sram_256x128 u_bank (
      .clock      (clock),
      .scan_en    (scan_en),
      .enable     (bank_enable[bank]),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // read data is taken only in the cycle after its read, because the macro output is undefined otherwise
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pending <= '0;
      read_record <= 1'b0;
    end else begin
      read_pending <= bank_write ? 4'b0000 : bank_enable;
      read_record <= scan_read_enable && scan_read_record;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (update_slot1 && pair_clear)
        bank_data[bank] <= '0;
      else if (read_pending[bank] && !(read_record && bank < 2))
        bank_data[bank] <= bank_read_data[bank];
    end
    for (int bank = 0; bank < 2; bank++)
      if (read_pending[bank] && read_record)
        reread_data[bank] <= bank_read_data[bank];
  end

  assign bank_pxx = bank_data[0];
  assign bank_pyy = bank_data[1];
  assign bank_cross_real = bank_data[2];
  assign bank_cross_imag = bank_data[3];
  assign reread_pxx = reread_data[0];
  assign reread_pyy = reread_data[1];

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
      assert (!(bank_write && scan_busy));
      assert (!(update_slot0 && scan_read_enable));
      assert (!(pair_start && tag_count == 2'd0));
      assert (!(pair_tag_valid && !pair_start && tag_count == 2'(TAG_DEPTH)));
    end

`endif

endmodule
