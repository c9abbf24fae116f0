module xsm_product
  import xsm_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         fft_valid,
  input  logic [WORD_WIDTH-1:0]        fft_real,
  input  logic [WORD_WIDTH-1:0]        fft_imag,
  input  logic [10:0]                  fft_index,

  output logic                         pair_start,
  output logic                         product_valid,
  output logic [9:0]                   product_position,
  output logic signed [2*WORD_WIDTH:0] product_pxx,
  output logic signed [2*WORD_WIDTH:0] product_pyy,
  output logic signed [2*WORD_WIDTH:0] product_cross_real,
  output logic signed [2*WORD_WIDTH:0] product_cross_imag
);

  localparam int W = WORD_WIDTH;
  localparam int P = 2 * W + 1;
  localparam int DIGITS = (W + 1) / 2;

  function automatic logic [39:0] store_lane(logic [W-1:0] real_part, logic [W-1:0] imag_part);
    logic [39:0] lane;
    lane = '0;
    lane[W-1:0] = real_part;
    lane[20 +: W] = imag_part;
    return lane;
  endfunction

  // radix-4 booth recoding: digit i of value is -2 b[2i+1] + b[2i] + b[2i-1]
  function automatic logic [3*DIGITS-1:0] booth(logic signed [W-1:0] value);
    logic signed [2*DIGITS-1:0] widened;
    logic [2*DIGITS:0]          bits;
    logic [DIGITS-1:0]          single;
    logic [DIGITS-1:0]          double;
    logic [DIGITS-1:0]          negative;
    widened = value;
    bits = {widened, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      single[digit] = bits[2 * digit] ^ bits[2 * digit + 1];
      double[digit] = (bits[2 * digit + 2] && !bits[2 * digit + 1] && !bits[2 * digit])
                      || (!bits[2 * digit + 2] && bits[2 * digit + 1] && bits[2 * digit]);
      negative[digit] = bits[2 * digit + 2];
    end
    return {negative, double, single};
  endfunction

  function automatic logic [7:0] reverse_word(logic [7:0] value);
    for (int i = 0; i < 8; i++)
      reverse_word[i] = value[7 - i];
  endfunction

  // input register
  logic         input_valid;
  logic         input_b;
  logic [9:0]   input_position;
  logic [W-1:0] input_real;
  logic [W-1:0] input_imag;

  always_ff @(posedge clock) begin
    if (!reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= fft_valid;
    if (fft_valid) begin
      input_b <= fft_index[10];
      input_position <= fft_index[9:0];
      input_real <= fft_real;
      input_imag <= fft_imag;
    end
  end

  logic [1:0] input_lane;
  assign input_lane = {input_position[0], input_position[1]};

  always_ff @(posedge clock)
    if (!reset_n)
      pair_start <= 1'b0;
    else
      pair_start <= input_valid && input_b && input_position == 10'd0;

  // polarization a store, lanes 0 to 2 wait for the fourth output of the word
  logic [2:0][39:0] waiting_lane;

  always_ff @(posedge clock)
    if (input_valid && !input_b && input_lane != 2'd3)
      waiting_lane[input_lane] <= store_lane(input_real, input_imag);

  logic         store_enable;
  logic         store_write;
  logic [7:0]   store_address;
  logic [159:0] store_word;
  logic [159:0] stored_word;

  assign store_write = !input_b;
  assign store_enable = input_valid && (input_b ? input_position[1:0] == 2'd0 : input_position[1:0] == 2'd3);
  assign store_address = reverse_word(input_position[9:2]);
  assign store_word = {store_lane(input_real, input_imag), waiting_lane};

  xsm_sram_256x128 u_store_low (
    .clock      (clock),
    .scan_en    (scan_en),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_word[127:0]),
    .read_data  (stored_word[127:0])
  );

  xsm_sram_256x32 u_store_high (
    .clock      (clock),
    .scan_en    (scan_en),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_word[159:128]),
    .read_data  (stored_word[159:128])
  );

  // polarization b waits two cycles for the stored word
  logic              read_pending;
  logic [3:0][W-1:0] a_word_real;
  logic [3:0][W-1:0] a_word_imag;
  logic              b1_valid;
  logic [9:0]        b1_position;
  logic [W-1:0]      b1_real;
  logic [W-1:0]      b1_imag;
  logic              b2_valid;
  logic [9:0]        b2_position;
  logic [W-1:0]      b2_real;
  logic [W-1:0]      b2_imag;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
    end else begin
      read_pending <= store_enable && !store_write;
      b1_valid <= input_valid && input_b;
      b2_valid <= b1_valid;
    end
    if (read_pending)
      for (int lane = 0; lane < 4; lane++) begin
        a_word_real[lane] <= stored_word[40 * lane +: W];
        a_word_imag[lane] <= stored_word[40 * lane + 20 +: W];
      end
    if (input_valid && input_b) begin
      b1_position <= input_position;
      b1_real <= input_real;
      b1_imag <= input_imag;
    end
    if (b1_valid) begin
      b2_position <= b1_position;
      b2_real <= b1_real;
      b2_imag <= b1_imag;
    end
  end

  // operands, a copy of the multiplicand and the booth digits of the multiplier for each multiply
  logic [1:0]          b2_lane;
  logic signed [W-1:0] next_operand [4];

  assign b2_lane = {b2_position[0], b2_position[1]};

  always_comb begin
    next_operand[0] = a_word_real[b2_lane];
    next_operand[1] = a_word_imag[b2_lane];
    next_operand[2] = b2_real;
    next_operand[3] = b2_imag;
  end

  // products ar ar, ai ai, br br, bi bi, ar br, ai bi, ai br, ar bi
  localparam int MULTIPLICAND [8] = '{0, 1, 2, 3, 0, 1, 1, 0};
  localparam int MULTIPLIER [8] = '{0, 1, 2, 3, 2, 3, 2, 3};

  logic                operand_valid;
  logic [9:0]          operand_position;
  logic signed [W-1:0] operand [8];
  logic [DIGITS-1:0]   digit_single [8];
  logic [DIGITS-1:0]   digit_double [8];
  logic [DIGITS-1:0]   digit_negative [8];

  always_ff @(posedge clock) begin
    if (!reset_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= b2_valid;
    if (b2_valid) begin
      operand_position <= b2_position;
      for (int i = 0; i < 8; i++) begin
        operand[i] <= next_operand[MULTIPLICAND[i]];
        {digit_negative[i], digit_double[i], digit_single[i]} <= booth(next_operand[MULTIPLIER[i]]);
      end
    end
  end

  // multiplies, first stage: booth partial products reduced to a sum and a carry row
  logic [P-1:0] partial_sum [8];
  logic [P-1:0] partial_carry [8];
  logic [P-1:0] saved_sum [8];
  logic [P-1:0] saved_carry [8];
  logic         partial_valid;
  logic [9:0]   partial_position;

  for (genvar i = 0; i < 8; i++) begin : g_multiplier
    xsm_product_multiplier #(
      .WIDTH  (W),
      .RESULT (P)
    ) u_multiplier (
      .multiplicand   (operand[i]),
      .digit_single   (digit_single[i]),
      .digit_double   (digit_double[i]),
      .digit_negative (digit_negative[i]),
      .sum            (partial_sum[i]),
      .carry          (partial_carry[i])
    );
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= operand_valid;
    if (operand_valid) begin
      partial_position <= operand_position;
      saved_sum <= partial_sum;
      saved_carry <= partial_carry;
    end
  end

  // multiplies, second stage: both products of a sum in one adder, exact in 2W+1 bits
  always_ff @(posedge clock) begin
    if (!reset_n)
      product_valid <= 1'b0;
    else
      product_valid <= partial_valid;
    if (partial_valid) begin
      product_position <= partial_position;
      product_pxx <= saved_sum[0] + saved_carry[0] + saved_sum[1] + saved_carry[1];
      product_pyy <= saved_sum[2] + saved_carry[2] + saved_sum[3] + saved_carry[3];
      product_cross_real <= saved_sum[4] + saved_carry[4] + saved_sum[5] + saved_carry[5];
      product_cross_imag <= saved_sum[6] + saved_carry[6] - saved_sum[7] - saved_carry[7];
    end
  end

endmodule
