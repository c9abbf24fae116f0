module xsm_fft
  import xsm_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic signed [WORD_WIDTH-1:0] in_real,
  input  logic signed [WORD_WIDTH-1:0] in_imag,
  output logic                         out_valid,
  output logic signed [WORD_WIDTH-1:0] out_real,
  output logic signed [WORD_WIDTH-1:0] out_imag,
  output logic [10:0]                  out_index
);

  localparam int W = WORD_WIDTH;
  localparam int LEVELS = 5;

  // per level: input, between the two butterflies, after the second butterfly
  logic                level_valid  [LEVELS+1];
  logic signed [W-1:0] level_real   [LEVELS+1];
  logic signed [W-1:0] level_imag   [LEVELS+1];
  logic                middle_valid [LEVELS];
  logic signed [W-1:0] middle_real  [LEVELS];
  logic signed [W-1:0] middle_imag  [LEVELS];
  logic                second_valid [LEVELS];
  logic signed [W-1:0] second_real  [LEVELS];
  logic signed [W-1:0] second_imag  [LEVELS];

  // input register
  always_ff @(posedge clock)
    if (!reset_n)
      level_valid[0] <= 1'b0;
    else
      level_valid[0] <= in_valid;

  always_ff @(posedge clock) begin
    level_real[0] <= in_real;
    level_imag[0] <= in_imag;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int FIRST_DEPTH = (FFT_POINTS / 2) >> (2 * level);
    localparam int SECOND_DEPTH = FIRST_DEPTH / 2;

    if (FIRST_DEPTH >= 64) begin : g_first
      xsm_fft_memory_stage #(
        .DEPTH  (FIRST_DEPTH),
        .ROTATE (1'b0)
      ) u_stage (
        .clock     (clock),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (level_valid[level]),
        .in_real   (level_real[level]),
        .in_imag   (level_imag[level]),
        .out_valid (middle_valid[level]),
        .out_real  (middle_real[level]),
        .out_imag  (middle_imag[level])
      );
    end else begin : g_first
      xsm_fft_flop_stage #(
        .DEPTH  (FIRST_DEPTH),
        .ROTATE (1'b0)
      ) u_stage (
        .clock     (clock),
        .reset_n   (reset_n),
        .in_valid  (level_valid[level]),
        .in_real   (level_real[level]),
        .in_imag   (level_imag[level]),
        .out_valid (middle_valid[level]),
        .out_real  (middle_real[level]),
        .out_imag  (middle_imag[level])
      );
    end

    if (SECOND_DEPTH >= 64) begin : g_second
      xsm_fft_memory_stage #(
        .DEPTH  (SECOND_DEPTH),
        .ROTATE (1'b1)
      ) u_stage (
        .clock     (clock),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (middle_valid[level]),
        .in_real   (middle_real[level]),
        .in_imag   (middle_imag[level]),
        .out_valid (second_valid[level]),
        .out_real  (second_real[level]),
        .out_imag  (second_imag[level])
      );
    end else begin : g_second
      xsm_fft_flop_stage #(
        .DEPTH  (SECOND_DEPTH),
        .ROTATE (1'b1)
      ) u_stage (
        .clock     (clock),
        .reset_n   (reset_n),
        .in_valid  (middle_valid[level]),
        .in_real   (middle_real[level]),
        .in_imag   (middle_imag[level]),
        .out_valid (second_valid[level]),
        .out_real  (second_real[level]),
        .out_imag  (second_imag[level])
      );
    end

    if (level < LEVELS - 1) begin : g_twiddle
      xsm_fft_twiddle #(
        .POINTS (FFT_POINTS >> (2 * level))
      ) u_twiddle (
        .clock     (clock),
        .reset_n   (reset_n),
        .in_valid  (second_valid[level]),
        .in_real   (second_real[level]),
        .in_imag   (second_imag[level]),
        .out_valid (level_valid[level+1]),
        .out_real  (level_real[level+1]),
        .out_imag  (level_imag[level+1])
      );
    end else begin : g_last
      assign level_valid[level+1] = second_valid[level];
      assign level_real[level+1]  = second_real[level];
      assign level_imag[level+1]  = second_imag[level];
    end
  end

  // Output index, counted at the input of the last stage so that it is
  // registered together with that stage's result. The pipeline holds 1023
  // samples, so the count starts 1023 short of index 0 of frame A, and nothing
  // is delivered before that index.
  logic [10:0] next_index;
  logic        delivering;

  always_ff @(posedge clock)
    if (!reset_n) begin
      next_index <= 11'(2 * FFT_POINTS - (FFT_POINTS - 1));
      delivering <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      if (middle_valid[LEVELS-1]) begin
        next_index <= next_index + 1'b1;
        if (next_index == '0)
          delivering <= 1'b1;
        out_valid <= delivering || next_index == '0;
      end
    end

  always_ff @(posedge clock)
    if (middle_valid[LEVELS-1])
      out_index <= next_index;

  assign out_real = level_real[LEVELS];
  assign out_imag = level_imag[LEVELS];

endmodule
