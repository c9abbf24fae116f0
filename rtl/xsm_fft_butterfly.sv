module xsm_fft_butterfly
  import xsm_pkg::*;
(
  input  logic                         combine,
  input  logic                         rotate,
  input  logic signed [WORD_WIDTH-1:0] held_real,
  input  logic signed [WORD_WIDTH-1:0] held_imag,
  input  logic signed [WORD_WIDTH-1:0] new_real,
  input  logic signed [WORD_WIDTH-1:0] new_imag,
  output logic signed [WORD_WIDTH-1:0] out_real,
  output logic signed [WORD_WIDTH-1:0] out_imag,
  output logic signed [WORD_WIDTH-1:0] feedback_real,
  output logic signed [WORD_WIDTH-1:0] feedback_imag
);

  localparam int W = WORD_WIDTH;

  logic turn;
  logic most_negative;

  assign turn = combine & rotate;
  assign most_negative = new_real == {1'b1, {(W-1){1'b0}}};

  // The -j rotation is folded into the adders. Its imaginary operand -re is
  // taken as ~re + 1, or as ~re alone where re is the most negative value,
  // which gives the saturated result.
  logic signed [W-1:0] sum_real_operand;
  logic signed [W-1:0] difference_real_operand;
  logic signed [W-1:0] sum_imag_operand;
  logic signed [W-1:0] difference_imag_operand;
  logic                sum_imag_carry;
  logic                difference_imag_carry;

  assign sum_real_operand        = turn ? new_imag : new_real;
  assign difference_real_operand = ~sum_real_operand;
  assign sum_imag_operand        = turn ? ~new_real : new_imag;
  assign difference_imag_operand = turn ? new_real : ~new_imag;
  assign sum_imag_carry          = turn & ~most_negative;
  assign difference_imag_carry   = turn ? most_negative : 1'b1;

  logic signed [W:0] sum_real;
  logic signed [W:0] sum_imag;
  logic signed [W:0] difference_real;
  logic signed [W:0] difference_imag;

  assign sum_real        = held_real + sum_real_operand;
  assign difference_real = held_real + difference_real_operand + (W+1)'(1);
  assign sum_imag        = held_imag + sum_imag_operand + $signed((W+1)'(sum_imag_carry));
  assign difference_imag = held_imag + difference_imag_operand + $signed((W+1)'(difference_imag_carry));

  // halve by dropping the lowest bit
  assign out_real      = combine ? sum_real[W:1] : held_real;
  assign out_imag      = combine ? sum_imag[W:1] : held_imag;
  assign feedback_real = combine ? difference_real[W:1] : new_real;
  assign feedback_imag = combine ? difference_imag[W:1] : new_imag;

endmodule
