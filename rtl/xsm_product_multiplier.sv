module xsm_product_multiplier #(
  parameter int WIDTH = 16,
  parameter int RESULT = 2 * WIDTH + 1,
  localparam int DIGITS = (WIDTH + 1) / 2
) (
  input  logic signed [WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]       digit_single,
  input  logic [DIGITS-1:0]       digit_double,
  input  logic [DIGITS-1:0]       digit_negative,
  output logic [RESULT-1:0]       sum,
  output logic [RESULT-1:0]       carry
);

  // one row per radix-4 booth digit of the multiplier, and a row of the +1 of every negated digit
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [RESULT-1:0]   single;
  logic [RESULT-1:0]   double;
  logic [RESULT-1:0]   rows [LEVELS+1][ROWS];

  assign single = RESULT'(multiplicand);
  assign double = single << 1;

  always_comb begin
    for (int level = 0; level <= LEVELS; level++)
      for (int row = 0; row < ROWS; row++)
        rows[level][row] = '0;

    // partial products
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [RESULT-1:0] chosen;
      chosen = (digit_single[digit] ? single : '0) | (digit_double[digit] ? double : '0);
      rows[0][digit] = (digit_negative[digit] ? ~chosen : chosen) << (2 * digit);
      rows[0][DIGITS][2 * digit] = digit_negative[digit];
    end

    // carry-save reduction, three rows to two at each level
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < ROWS / 3; group++)
        if (group < rows_after(level) / 3) begin
          rows[level + 1][2 * group] = rows[level][3 * group] ^ rows[level][3 * group + 1]
                                       ^ rows[level][3 * group + 2];
          rows[level + 1][2 * group + 1] = ((rows[level][3 * group] & rows[level][3 * group + 1])
                                            | (rows[level][3 * group] & rows[level][3 * group + 2])
                                            | (rows[level][3 * group + 1] & rows[level][3 * group + 2])) << 1;
        end
      for (int row = 0; row < ROWS; row++)
        if (row >= 3 * (rows_after(level) / 3) && row < rows_after(level))
          rows[level + 1][row - rows_after(level) / 3] = rows[level][row];
    end
  end

  assign sum = rows[LEVELS][0];
  assign carry = rows[LEVELS][1];

endmodule
