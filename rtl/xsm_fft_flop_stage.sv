module xsm_fft_flop_stage
  import xsm_pkg::*;
#(
  parameter int DEPTH  = 32,
  parameter bit ROTATE = 1'b0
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
  localparam int DEPTH_WIDTH = $clog2(DEPTH);
  localparam int POSITION_WIDTH = DEPTH_WIDTH + 1 + int'(ROTATE);

  // the stage input trails the frame by the upstream delays, 1024 - 2 * DEPTH
  // samples, so the first sample after reset sits at position 2 * DEPTH
  localparam logic [POSITION_WIDTH-1:0] POSITION_START = POSITION_WIDTH'(2 * DEPTH);

  // position in the block
  logic [POSITION_WIDTH-1:0] position;
  logic                      combine;
  logic                      rotate;

  always_ff @(posedge clock)
    if (!reset_n)
      position <= POSITION_START;
    else if (in_valid)
      position <= position + 1'b1;

  assign combine = position[DEPTH_WIDTH];

  if (ROTATE) begin : g_rotate
    assign rotate = position[DEPTH_WIDTH+1];
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

  // feedback delay line
  logic signed [W-1:0] line_real [DEPTH];
  logic signed [W-1:0] line_imag [DEPTH];
  logic signed [W-1:0] feedback_real;
  logic signed [W-1:0] feedback_imag;
  logic signed [W-1:0] result_real;
  logic signed [W-1:0] result_imag;

  xsm_fft_butterfly u_butterfly (
    .combine       (combine),
    .rotate        (rotate),
    .held_real     (line_real[DEPTH-1]),
    .held_imag     (line_imag[DEPTH-1]),
    .new_real      (in_real),
    .new_imag      (in_imag),
    .out_real      (result_real),
    .out_imag      (result_imag),
    .feedback_real (feedback_real),
    .feedback_imag (feedback_imag)
  );

  always_ff @(posedge clock)
    if (in_valid) begin
      line_real[0] <= feedback_real;
      line_imag[0] <= feedback_imag;
      for (int i = 1; i < DEPTH; i++) begin
        line_real[i] <= line_real[i-1];
        line_imag[i] <= line_imag[i-1];
      end
    end

  // output
  always_ff @(posedge clock)
    if (!reset_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;

  always_ff @(posedge clock)
    if (in_valid) begin
      out_real <= result_real;
      out_imag <= result_imag;
    end

endmodule
