module xsm_fft_twiddle
  import xsm_pkg::*;
#(
  parameter int POINTS = 1024
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         in_valid,
  input  logic signed [WORD_WIDTH-1:0] in_real,
  input  logic signed [WORD_WIDTH-1:0] in_imag,
  output logic                         out_valid,
  output logic signed [WORD_WIDTH-1:0] out_real,
  output logic signed [WORD_WIDTH-1:0] out_imag
);

  localparam int W = WORD_WIDTH;
  localparam int POSITION_WIDTH = $clog2(POINTS);
  localparam int QUARTER_WIDTH = POSITION_WIDTH - 2;
  localparam int STRIDE_LOG2 = 10 - POSITION_WIDTH;

  // The factor is prepared ahead of the data. Four registers advance on each
  // valid input: the position three samples ahead, its exponent two ahead, the
  // octant lookup one ahead and the factor of the sample at the input, which
  // is thus ready when the sample arrives. The unit input trails the frame by
  // 1024 - POINTS/4 samples, so its first sample after reset is at POINTS/4.
  localparam logic [POSITION_WIDTH-1:0] POSITION_START = POSITION_WIDTH'(POINTS / 4 + 3);

  logic [POSITION_WIDTH-1:0] position;

  always_ff @(posedge clock)
    if (!reset_n)
      position <= POSITION_START;
    else if (in_valid)
      position <= position + 1'b1;

  // exponent c * (a + 2b) on the 1024-point circle
  logic                     upper_half;
  logic                     odd_quarter;
  logic [QUARTER_WIDTH-1:0] offset;
  logic [QUARTER_WIDTH+1:0] exponent_next;
  logic [QUARTER_WIDTH+1:0] exponent;
  logic [9:0]               circle;

  assign upper_half  = position[POSITION_WIDTH-1];
  assign odd_quarter = position[POSITION_WIDTH-2];
  assign offset      = position[QUARTER_WIDTH-1:0];

  assign exponent_next = (upper_half ? (QUARTER_WIDTH+2)'(offset) : '0)
                       + (odd_quarter ? (QUARTER_WIDTH+2)'({offset, 1'b0}) : '0);

  always_ff @(posedge clock)
    if (in_valid)
      exponent <= exponent_next;

  assign circle = 10'(exponent) << STRIDE_LOG2;

  // octant lookup
  logic [1:0]   quadrant;
  logic [7:0]   remainder;
  logic         beyond_octant;
  logic [7:0]   table_index;
  logic [W-1:0] table_cosine;
  logic [W-1:0] table_sine;
  logic         swap;

  assign quadrant      = circle[9:8];
  assign remainder     = circle[7:0];
  assign beyond_octant = remainder > 8'd128;
  assign table_index   = beyond_octant ? 8'(-remainder) : remainder;
  assign swap          = beyond_octant ^ quadrant[0];

  xsm_twiddle_rom #(
    .STRIDE_LOG2 (STRIDE_LOG2)
  ) u_rom (
    .index  (table_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  logic [W-1:0] real_magnitude;
  logic [W-1:0] imag_magnitude;
  logic         real_negative;
  logic         imag_negative;

  always_ff @(posedge clock)
    if (in_valid) begin
      real_magnitude <= swap ? table_sine : table_cosine;
      imag_magnitude <= swap ? table_cosine : table_sine;
      real_negative  <= quadrant[0] ^ quadrant[1];
      imag_negative  <= ~quadrant[1];
    end

  // Factor of the sample at the input, held as radix-4 Booth digits, so the
  // multiplier starts from its partial products. The recoding is done here,
  // ahead of the data, where it costs no time on the multiply.
  localparam int DIGITS = (W + 2) / 2;

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  function automatic digit_t [DIGITS-1:0] recode(logic signed [W:0] factor);
    logic [2*DIGITS:0] bits;
    bits = {(2*DIGITS)'(factor), 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      case (bits[2*i +: 3])
        3'b001, 3'b010: recode[i] = '{negative: 1'b0, one: 1'b1, two: 1'b0};
        3'b011:         recode[i] = '{negative: 1'b0, one: 1'b0, two: 1'b1};
        3'b100:         recode[i] = '{negative: 1'b1, one: 1'b0, two: 1'b1};
        3'b101, 3'b110: recode[i] = '{negative: 1'b1, one: 1'b1, two: 1'b0};
        default:        recode[i] = '{negative: 1'b0, one: 1'b0, two: 1'b0};
      endcase
    end
  endfunction

  logic signed [W:0]   signed_real;
  logic signed [W:0]   signed_imag;
  digit_t [DIGITS-1:0] factor_real;
  digit_t [DIGITS-1:0] factor_imag;

  assign signed_real = real_negative ? -$signed({1'b0, real_magnitude}) : $signed({1'b0, real_magnitude});
  assign signed_imag = imag_negative ? -$signed({1'b0, imag_magnitude}) : $signed({1'b0, imag_magnitude});

  always_ff @(posedge clock)
    if (in_valid) begin
      factor_real <= recode(signed_real);
      factor_imag <= recode(signed_imag);
    end

  // Each real product is split into its lower and upper digits. The rows of a
  // group are summed and registered in the first cycle, and the groups of both
  // products of a component are added in the second. A negative digit takes
  // the inverted row and a one at the row's lowest bit.
  localparam int GROUPS = 2;
  localparam int SUM_WIDTH = 2 * W + 2;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) << (W - 2);

  function automatic logic signed [W+1:0] row(logic signed [W-1:0] data, digit_t digit);
    logic signed [W+1:0] multiple;
    multiple = digit.one ? (W+2)'(data) : digit.two ? (W+2)'(data) <<< 1 : '0;
    return digit.negative ? ~multiple : multiple;
  endfunction

  logic                        multiply_valid;
  logic signed [SUM_WIDTH-1:0] group_real [GROUPS];
  logic signed [SUM_WIDTH-1:0] group_imag [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * DIGITS / GROUPS;
    localparam int COUNT = (group + 1) * DIGITS / GROUPS - FIRST;
    localparam int PART_WIDTH = W + 2 * COUNT;

    function automatic logic signed [PART_WIDTH-1:0] part(logic signed [W-1:0] data,
                                                          digit_t [DIGITS-1:0] digits);
      logic [PART_WIDTH-1:0] ones;
      logic signed [PART_WIDTH-1:0] sum;
      ones = '0;
      for (int i = 0; i < COUNT; i++)
        ones[2*i] = digits[FIRST+i].negative;
      sum = $signed(ones);
      for (int i = 0; i < COUNT; i++)
        sum += PART_WIDTH'(row(data, digits[FIRST+i])) <<< (2 * i);
      return sum;
    endfunction

    // multiply, first cycle
    logic signed [PART_WIDTH-1:0] real_by_real;
    logic signed [PART_WIDTH-1:0] imag_by_imag;
    logic signed [PART_WIDTH-1:0] real_by_imag;
    logic signed [PART_WIDTH-1:0] imag_by_real;

    always_ff @(posedge clock) begin
      real_by_real <= part(in_real, factor_real);
      imag_by_imag <= part(in_imag, factor_imag);
      real_by_imag <= part(in_real, factor_imag);
      imag_by_real <= part(in_imag, factor_real);
    end

    assign group_real[group] = (SUM_WIDTH'(real_by_real) - SUM_WIDTH'(imag_by_imag)) <<< (2 * FIRST);
    assign group_imag[group] = (SUM_WIDTH'(real_by_imag) + SUM_WIDTH'(imag_by_real)) <<< (2 * FIRST);
  end

  // multiply, second cycle, with the rounding
  logic signed [SUM_WIDTH-1:0] sum_real;
  logic signed [SUM_WIDTH-1:0] sum_imag;
  logic                        sum_valid;
  logic signed [W+1:0]         rounded_real;
  logic signed [W+1:0]         rounded_imag;

  always_comb begin
    sum_real = ROUNDING;
    sum_imag = ROUNDING;
    for (int group = 0; group < GROUPS; group++) begin
      sum_real += group_real[group];
      sum_imag += group_imag[group];
    end
  end

  always_ff @(posedge clock) begin
    rounded_real <= sum_real[W+W:W-1];
    rounded_imag <= sum_imag[W+W:W-1];
  end

  // saturate
  localparam logic signed [W+1:0] LARGEST  = (W+2)'((1 << (W - 1)) - 1);
  localparam logic signed [W+1:0] SMALLEST = -(W+2)'(1 << (W - 1));

  function automatic logic signed [W-1:0] saturate(logic signed [W+1:0] value);
    if (value > LARGEST)
      return LARGEST[W-1:0];
    else if (value < SMALLEST)
      return SMALLEST[W-1:0];
    else
      return value[W-1:0];
  endfunction

  always_ff @(posedge clock)
    if (!reset_n) begin
      multiply_valid <= 1'b0;
      sum_valid      <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      multiply_valid <= in_valid;
      sum_valid      <= multiply_valid;
      out_valid      <= sum_valid;
    end

  always_ff @(posedge clock)
    if (sum_valid) begin
      out_real <= saturate(rounded_real);
      out_imag <= saturate(rounded_imag);
    end

endmodule
