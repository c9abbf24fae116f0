`timescale 1ps/1ps

module scan_shift_tb;

  localparam int SHIFT_PERIOD = 5000;
  localparam int MAX_CHAINS = 10;
  localparam int PATTERN_BITS = 112;

  logic                  clock = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = 'x;
  logic [MAX_CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  // every functional input held at 0, both clocks from one waveform
`ifdef XSM_TOP
  logic [7:0] context_tkeep;
  logic       context_tlast;
  logic       context_tvalid;
  logic       control_tready;
  logic [63:0] context_tdata;

  xsm_top dut (
    .core_clk       (clock),
    .sample_clk     (clock),
    .core_rst_n     (1'b0),
    .sample_rst_n   (1'b0),
    .tap_data       (384'd0),
    .tap_valid      (6'd0),
    .control_tdata  (64'd0),
    .control_tkeep  (8'd0),
    .control_tlast  (1'b0),
    .control_tvalid (1'b0),
    .control_tready (control_tready),
    .context_tdata  (context_tdata),
    .context_tkeep  (context_tkeep),
    .context_tlast  (context_tlast),
    .context_tvalid (context_tvalid),
    .context_tready (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in[9:0]),
    .scan_out       (scan_out[9:0])
  );
`else
  logic [31:0] config_read_data;
  logic        config_read_valid;
  logic        record_valid;
  logic [64:0] record_data;
  logic        record_overflow;

  xsm_part dut (
    .core_clk          (clock),
    .core_rst_n        (1'b0),
    .sample_valid      (1'b0),
    .sample_restart    (1'b0),
    .sample_data       (64'd0),
    .config_valid      (1'b0),
    .config_write      (1'b0),
    .config_address    (10'd0),
    .config_write_data (32'd0),
    .config_read_data  (config_read_data),
    .config_read_valid (config_read_valid),
    .record_valid      (record_valid),
    .record_ready      (1'b0),
    .record_data       (record_data),
    .record_overflow   (record_overflow),
    .scan_en           (1'b1),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );
  assign scan_out[9:8] = 'x;
`endif

  int chains;
  int length [MAX_CHAINS];
  bit invert [MAX_CHAINS];
  bit pattern [MAX_CHAINS][PATTERN_BITS];

  // Alternating bits, a lone one, a lone zero, then a sequence of the chain's own, so that
  // a chain wired to another's output or one flop short or long shows at once.
  function automatic void make_pattern(int chain);
    logic [15:0] lfsr = 16'hace1 ^ (16'(chain) << 4) ^ 16'(chain);
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      if (bit_index < 16)
        pattern[chain][bit_index] = bit_index[0];
      else if (bit_index < 32)
        pattern[chain][bit_index] = (bit_index == 16 + chain % 16);
      else if (bit_index < 48)
        pattern[chain][bit_index] = (bit_index != 32 + (chain * 3) % 16);
      else begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  int errors [MAX_CHAINS];
  int first_known [MAX_CHAINS];

  initial begin
    int cycles = 0;
    if (!$value$plusargs("chains=%d", chains) || chains > MAX_CHAINS)
      $fatal(1, "no chain count");
    for (int chain = 0; chain < chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "no inversion for chain %0d", chain);
      invert[chain] = value[0];
      make_pattern(chain);
      first_known[chain] = -1;
      cycles = length[chain] + PATTERN_BITS > cycles ? length[chain] + PATTERN_BITS : cycles;
    end

    // Every flop starts unknown, so a chain's output is X until the first pattern bit
    // has passed every flop, and must then follow the pattern exactly.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < chains; chain++) begin
        int offset = cycle - length[chain];
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle;
        if (offset < 0)
          expected = 'x;
        else if (offset < PATTERN_BITS)
          expected = pattern[chain][offset] ^ invert[chain];
        else
          continue;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 4)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
      for (int chain = 0; chain < chains; chain++)
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
    end

    begin
      int failed = 0;
      for (int chain = 0; chain < chains; chain++) begin
        $display("chain %0d: %0d flops, first known bit after %0d cycles, %0d mismatches",
                 chain, length[chain], first_known[chain], errors[chain]);
        if (errors[chain]) failed++;
      end
      if (failed) $error("%0d of %0d chains failed the shift", failed, chains);
      else $display("all %0d chains shifted %0d pattern bits intact", chains, PATTERN_BITS);
    end
    $finish;
  end

endmodule
