module xsm_framer_multiply
  import xsm_pkg::*;
(
  input  logic                         clock,
  input  logic signed [15:0]           sample,
  input  logic        [15:0]           coefficient,
  output logic signed [WORD_WIDTH-1:0] product
);

  localparam logic [32:0] ROUNDING = 33'd1 << (31 - WORD_WIDTH);
  localparam logic [WORD_WIDTH-1:0] LARGEST = {1'b0, {(WORD_WIDTH - 1){1'b1}}};

  // partial products on the four coefficient digits
  logic signed [20:0] sample_wide;
  logic signed [20:0] partial [4];

  assign sample_wide = {{5{sample[15]}}, sample};

  always_ff @(posedge clock)
    for (int digit = 0; digit < 4; digit++)
      partial[digit] <= sample_wide * $signed({17'd0, coefficient[4 * digit +: 4]});

  // sum, round and keep the top word
  logic [32:0] sum;

  always_comb begin
    sum = ROUNDING;
    for (int digit = 0; digit < 4; digit++)
      sum = sum + (33'($signed(partial[digit])) << (4 * digit));
  end

  // only a positive product can round past the top, and only for narrow words
  always_ff @(posedge clock)
    if (sum[32:31] == 2'b01)
      product <= LARGEST;
    else
      product <= sum[31 -: WORD_WIDTH];

endmodule
