module tb_xsm_fft;

  import xsm_pkg::*;

  localparam int W = WORD_WIDTH;
  localparam int POINTS = 1024;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_RUNS = 16;
  localparam int HELD = POINTS - 1;

  // pause patterns, as written by gen_vectors.py
  localparam int STEADY = 0;
  localparam int HALF = 1;
  localparam int DENSE = 2;
  localparam int SPARSE = 3;
  localparam int BURSTS = 4;
  localparam int MIXED = 5;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic in_valid = 1'b0;
  logic signed [W-1:0] in_real = '0;
  logic signed [W-1:0] in_imag = '0;
  logic out_valid;
  logic signed [W-1:0] out_real;
  logic signed [W-1:0] out_imag;
  logic [10:0] out_index;

  always #339 clock = ~clock;

  xsm_fft u_dut (
    .clock     (clock),
    .reset_n   (reset_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_real   (in_real),
    .in_imag   (in_imag),
    .out_valid (out_valid),
    .out_real  (out_real),
    .out_imag  (out_imag),
    .out_index (out_index)
  );

  bind xsm_regfile_128x64 regfile_access_check #(.ADDRESS_WIDTH(7)) u_access_check (.*);
  bind xsm_regfile_64x64 regfile_access_check #(.ADDRESS_WIDTH(6)) u_access_check (.*);

  // vectors
  logic [2*W-1:0] input_words    [MAX_FRAMES * POINTS];
  logic [2*W-1:0] expected_words [MAX_FRAMES * POINTS];
  logic [63:0]    run_words      [MAX_RUNS];
  string          folder;

  // xorshift, so the pauses do not depend on the simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // cycle count and the cycle of each sample fed in the current run
  longint cycle = 0;
  longint sample_cycle [MAX_FRAMES * POINTS];

  always @(posedge clock)
    cycle <= cycle + 1;

  // run state shared with the monitor
  int run_first_frame;
  int run_expected;
  int received;
  int errors;
  int frame_errors [MAX_FRAMES * 4];
  int frame_checked [MAX_FRAMES * 4];
  int frame_slot;
  longint latency_low;
  longint latency_high;
  int pause_cycles;

  // monitor
  always @(posedge clock) begin
    if (!reset_n && $past(!reset_n) && out_valid) begin
      $display("error: out_valid during reset");
      errors++;
    end else if (reset_n && out_valid) begin
      automatic int frame = received / POINTS;
      automatic int position = received % POINTS;
      automatic logic [2*W-1:0] expected;
      automatic logic [10:0] index;
      automatic longint latency;

      if (received >= run_expected) begin
        $display("error: unexpected output %0d, only %0d results are due", received, run_expected);
        errors++;
      end else begin
        expected = expected_words[(run_first_frame + frame) * POINTS + position];
        index = {1'(frame), 10'(position)};
        latency = cycle - sample_cycle[received + HELD];
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
        frame_checked[frame_slot + frame]++;
        if ({out_real, out_imag} !== expected || out_index !== index) begin
          if (frame_errors[frame_slot + frame] < 4)
            $display("error: frame %0d position %0d: got (%0d, %0d) index %0h, expected (%0d, %0d) index %0h",
                   run_first_frame + frame, position, out_real, out_imag, out_index,
                   $signed(expected[2*W-1:W]), $signed(expected[W-1:0]), index);
          frame_errors[frame_slot + frame]++;
          errors++;
        end
      end
      received++;
    end
  end

  function automatic bit want_sample(int pattern, inout int burst_left, inout int gap_left);
    case (pattern)
      STEADY: return 1'b1;
      HALF:   return next_random() % 2 == 0;
      DENSE:  return next_random() % 8 != 0;
      SPARSE: return next_random() % 8 == 0;
      default: begin
        if (gap_left > 0) begin
          gap_left--;
          return 1'b0;
        end
        if (burst_left == 0) begin
          burst_left = 1 + next_random() % 64;
          gap_left = next_random() % 300;
          return 1'b0;
        end
        burst_left--;
        return 1'b1;
      end
    endcase
  endfunction

  initial begin
    int slot_count;
    int passed;
    int failed;
    int unsigned seed;

    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "no +vectors=FOLDER");
    if ($value$plusargs("seed=%d", seed) && seed != 0)
      random_state = seed;
    $readmemh({folder, "/input.hex"}, input_words);
    $readmemh({folder, "/expected.hex"}, expected_words);
    $readmemh({folder, "/runs.hex"}, run_words);

    errors = 0;
    slot_count = 0;
    latency_low = 1 << 30;
    latency_high = 0;
    pause_cycles = 0;
    foreach (frame_errors[i]) begin
      frame_errors[i] = 0;
      frame_checked[i] = 0;
    end

    for (int run = 0; run < MAX_RUNS && run_words[run][47:16] != 0; run++) begin
      automatic int first = int'(run_words[run][63:48]);
      automatic int samples = int'(run_words[run][47:16]);
      automatic int pattern = int'(run_words[run][15:0]);
      automatic int burst_left = 0;
      automatic int gap_left = 0;
      automatic int fed = 0;
      automatic int active = pattern;
      automatic int reset_cycles = 3 + next_random() % 16;

      // reset, with noise on the input
      @(negedge clock);
      reset_n = 1'b0;
      for (int i = 0; i < reset_cycles; i++) begin
        in_valid = next_random() % 2 == 0;
        in_real = W'(next_random());
        in_imag = W'(next_random());
        @(negedge clock);
      end
      run_first_frame = first;
      run_expected = samples > HELD ? samples - HELD : 0;
      received = 0;
      frame_slot = slot_count;
      slot_count += (samples + POINTS - 1) / POINTS;
      reset_n = 1'b1;

      // feed, from the first cycle out of reset
      while (fed < samples) begin
        if (pattern == MIXED && fed % 128 == 0 && in_valid)
          active = next_random() % 5;
        if (want_sample(active, burst_left, gap_left)) begin
          in_valid = 1'b1;
          {in_real, in_imag} = input_words[first * POINTS + fed];
          sample_cycle[fed] = cycle;
          fed++;
        end else begin
          in_valid = 1'b0;
          in_real = W'(next_random());
          in_imag = W'(next_random());
          pause_cycles++;
        end
        @(negedge clock);
      end
      in_valid = 1'b0;

      // drain
      repeat (400) @(negedge clock);
      if (received != run_expected) begin
        $display("error: run %0d: %0d results, expected %0d", run, received, run_expected);
        errors++;
      end
      $display("run %0d: frames %0d+, %0d samples, pattern %0d, %0d results", run, first, samples,
               pattern, received);
    end

    passed = 0;
    failed = 0;
    for (int i = 0; i < slot_count; i++)
      if (frame_checked[i] > 0) begin
        if (frame_errors[i] == 0) passed++;
        else failed++;
      end
    if (errors != 0 && failed == 0)
      failed = 1;

    $display("latency: %0d to %0d cycles after input sample k+%0d, %0d pause cycles", latency_low,
             latency_high, HELD, pause_cycles);
    $display("fft: %0d passed, %0d failed", passed, failed);
    if (errors != 0)
      $fatal(1, "%0d mismatches", errors);
    $finish;
  end

endmodule
