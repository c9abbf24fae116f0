`timescale 1ps/1ps

module tap_fifo_tb;

  localparam longint CORE_PERIOD   = 678;
  localparam longint SAMPLE_PERIOD = 2712;
  localparam longint RESET_LENGTH  = 16 * SAMPLE_PERIOD;

  string  test;
  int     seed;
  int     iterations;
  int     errors;

  logic        core_clk     = 1'b0;
  logic        sample_clk   = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        tap_valid    = 1'b0;
  logic [63:0] tap_data     = '0;

  logic       east_reset_n;
  logic [2:0] column_reset_n;
  logic [5:0] part_reset_n;
  logic [2:0] fifo_read_reset_n;
  logic [2:0] fifo_write_reset_n;
  logic        sample_valid;
  logic        sample_restart;
  logic [63:0] sample_data;
  logic        loss;

  xsm_reset dut_reset (
    .core_clk           (core_clk),
    .sample_clk         (sample_clk),
    .core_rst_n         (core_rst_n),
    .sample_rst_n       (sample_rst_n),
    .east_reset_n       (east_reset_n),
    .column_reset_n     (column_reset_n),
    .part_reset_n       (part_reset_n),
    .fifo_read_reset_n  (fifo_read_reset_n),
    .fifo_write_reset_n (fifo_write_reset_n)
  );

  xsm_tap_fifo dut (
    .sample_clk     (sample_clk),
    .write_reset_n  (fifo_write_reset_n[0]),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .core_clk       (core_clk),
    .read_reset_n   (fifo_read_reset_n[0]),
    .scan_en        (1'b0),
    .sample_valid   (sample_valid),
    .sample_restart (sample_restart),
    .sample_data    (sample_data),
    .loss           (loss)
  );

  function automatic void fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endfunction

  // clocks: core exact, sample at exactly four core periods on average with a
  // triangular phase wander of about two core periods, or fast bursts in the loss test
  longint next_sample_rise;
  longint last_sample_rise;
  longint next_core_rise;
  longint last_core_rise;
  longint fast_end_time = -1;
  int     wander_step  = 7;
  int     wander_cycles = 200;
  bit     fast_sample  = 0;

  initial begin
    next_core_rise = CORE_PERIOD / 2;
    forever begin
      #(CORE_PERIOD / 2) core_clk = 1'b1;
      last_core_rise = $time;
      next_core_rise = $time + CORE_PERIOD;
      #(CORE_PERIOD / 2) core_clk = 1'b0;
    end
  end

  initial begin
    longint period;
    int     cycle;
    #(1000 + $urandom % 678);
    forever begin
      if (fast_sample)
        period = 500;
      else
        period = SAMPLE_PERIOD + ((cycle / wander_cycles) % 2 == 0 ? wander_step : -wander_step);
      cycle++;
      sample_clk = 1'b1;
      last_sample_rise = $time;
      next_sample_rise = $time + period;
      #(period / 2) sample_clk = 1'b0;
      #(period - period / 2);
    end
  end

  // a reset pin may change only away from the rising edges of both clocks
  task automatic away_from_edges();
    while (next_core_rise - $time < 20 || $time - last_core_rise < 20 ||
           next_sample_rise - $time < 20 || $time - last_sample_rise < 20)
      #37;
  endtask

  // taps: a new sequence number for every presented sample
  // a sample presented in the three edges after a pin fell may still be taken
  typedef struct {
    longint number;
    longint time_ps;
    bit     optional;
  } presented_t;

  presented_t expected [$];
  longint     number;
  int         sample_edges_released;
  bit         epoch_open;
  longint     epoch_first;
  int         accepted;

  int         sample_edges_fallen;

  always @(posedge sample_clk) begin
    if (core_rst_n && sample_rst_n) begin
      sample_edges_released++;
      sample_edges_fallen = 0;
    end else begin
      sample_edges_fallen++;
      if (sample_edges_fallen > 3)
        sample_edges_released = 0;
    end

    if (tap_valid && sample_edges_released >= 4 && sample_edges_fallen != 0)
      expected.push_back('{tap_data, $time, 1'b1});

    if (tap_valid && sample_edges_released >= 4 && sample_edges_fallen == 0) begin
      expected.push_back('{tap_data, $time, 1'b0});
      accepted++;
      if (!epoch_open) begin
        epoch_open  = 1;
        epoch_first = tap_data;
      end
    end

    #100;
    tap_valid = ($urandom % 16) != 0;
    if (tap_valid) begin
      number++;
      tap_data = number;
    end
  end

  // release timing of the reset fan-out
  int core_edges_core;
  int core_edges_both;
  int core_edges_low;
  int sample_edges_low;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_edges_core++;
      core_edges_low = 0;
    end else begin
      core_edges_core = 0;
      core_edges_low++;
    end
    core_edges_both = core_rst_n && sample_rst_n ? core_edges_both + 1 : 0;

    if (core_rst_n && east_reset_n !== (core_edges_core >= 4))
      fail($sformatf("core reset fan-out %b at core edge %0d after release", east_reset_n, core_edges_core));
    if (core_rst_n && part_reset_n !== {6{core_edges_core >= 4}})
      fail("partition reset out of step with the core reset");
    if (core_rst_n && sample_rst_n && fifo_read_reset_n[0] !== (core_edges_both >= 4))
      fail($sformatf("read side reset %b at core edge %0d after release", fifo_read_reset_n[0], core_edges_both));
    if (core_edges_low >= 4 && (east_reset_n !== 1'b0 || fifo_read_reset_n[0] !== 1'b0))
      fail("core reset not applied four edges after the pin fell");
  end

  int sample_edges_both;

  always @(posedge sample_clk) begin
    sample_edges_both = core_rst_n && sample_rst_n ? sample_edges_both + 1 : 0;
    sample_edges_low  = core_rst_n && sample_rst_n ? 0 : sample_edges_low + 1;
    if (core_rst_n && sample_rst_n && fifo_write_reset_n[0] !== (sample_edges_both >= 4))
      fail($sformatf("write side reset %b at sample edge %0d after release", fifo_write_reset_n[0], sample_edges_both));
    if (sample_edges_low >= 4 && fifo_write_reset_n[0] !== 1'b0)
      fail("write side not in reset four edges after a pin fell");
  end

  // delivered samples
  longint last_delivered = -1;
  bit     expect_restart;
  longint fall_time = -1;
  bit     in_reset;
  int     loss_pulses;
  int     delivered;
  int     restarts;
  int     gaps;

  // outputs are judged once the power-up reset has acted
  bit checking;

  initial #(8 * CORE_PERIOD) checking = 1;

  always @(posedge core_clk) if (checking) begin
    if (loss) begin
      loss_pulses++;
      if (test != "loss")
        fail("loss reported at the nominal rate");
    end

    if (sample_valid) begin
      delivered++;
      if (in_reset && $time > fall_time + 4 * CORE_PERIOD + 10)
        fail("sample delivered while the read side is in reset");
      if (longint'(sample_data) <= last_delivered)
        fail($sformatf("sample %0d after %0d", sample_data, last_delivered));

      if (sample_restart) begin
        restarts++;
        if (expect_restart) begin
          if (longint'(sample_data) != epoch_first)
            fail($sformatf("first sample after reset is %0d, expected %0d", sample_data, epoch_first));
          expect_restart = 0;
        end else if (!(test == "loss" && longint'(sample_data) > last_delivered + 1 &&
                       (fast_sample || $time - fast_end_time < 20000))) begin
          fail($sformatf("unexpected restart mark on sample %0d", sample_data));
        end
      end else begin
        if (expect_restart)
          fail($sformatf("first sample after reset %0d carries no restart mark", sample_data));
        if (longint'(sample_data) != last_delivered + 1)
          fail($sformatf("sample %0d follows %0d without a restart mark", sample_data, last_delivered));
      end

      // samples skipped over were flushed by a reset or lost
      while (expected.size() != 0 && expected[0].number < longint'(sample_data)) begin
        gaps++;
        if (test != "loss" && !expected[0].optional && !(fall_time >= 0 && expected[0].time_ps > fall_time - 4000))
          fail($sformatf("sample %0d presented at %0t never delivered", expected[0].number, expected[0].time_ps));
        void'(expected.pop_front());
      end
      if (expected.size() == 0 || expected[0].number != longint'(sample_data))
        fail($sformatf("sample %0d was not accepted (next expected %0d, last fall %0t)", sample_data,
                       expected.size() != 0 ? expected[0].number : -1, fall_time));
      else
        void'(expected.pop_front());

      last_delivered = longint'(sample_data);
    end
  end

  // reset scenarios
  task automatic reset_pulse(input int kind, input int iteration);
    longint offset;
    longint length;

    @(posedge sample_clk);
    offset = (longint'(iteration) * 97) % SAMPLE_PERIOD;
    #(offset);
    away_from_edges();

    fall_time = $time;
    in_reset  = 1;
    epoch_open = 0;
    case (kind)
      0: core_rst_n = 1'b0;
      1: sample_rst_n = 1'b0;
      default: begin
        core_rst_n   = 1'b0;
        sample_rst_n = 1'b0;
      end
    endcase

    length = RESET_LENGTH + (iteration % 3 == 0 ? 0 : longint'($urandom % 5000));
    #(length);

    // kind 3 releases the two pins apart, either order
    if (kind == 3) begin
      away_from_edges();
      if (iteration % 2 == 0)
        core_rst_n = 1'b1;
      else
        sample_rst_n = 1'b1;
      #(1000 + $urandom % 20000);
    end
    away_from_edges();
    core_rst_n   = 1'b1;
    sample_rst_n = 1'b1;
    in_reset       = 0;
    expect_restart = 1;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "resets";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("iterations=%d", iterations))
      iterations = 240;
    void'($urandom(seed));

    // power-up: both resets held for the minimum length
    #(RESET_LENGTH + 3000);
    away_from_edges();
    core_rst_n   = 1'b1;
    sample_rst_n = 1'b1;
    expect_restart = 1;

    if (test == "resets") begin
      for (int iteration = 0; iteration < iterations; iteration++) begin
        #(20000 + $urandom % 200000);
        reset_pulse(iteration % 4, iteration);
      end
    end else if (test == "loss") begin
      for (int iteration = 0; iteration < iterations / 4; iteration++) begin
        #(50000 + $urandom % 100000);
        @(negedge sample_clk);
        fast_sample = 1;
        #(10000 + $urandom % 30000);
        @(negedge sample_clk);
        fast_sample   = 0;
        fast_end_time = $time;
      end
      #200000;
      if (loss_pulses == 0)
        fail("no loss reported");
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    // drain and check that every accepted sample arrived
    #300000;
    @(posedge sample_clk);
    #200;
    tap_valid = 0;
    force tap_valid = 1'b0;
    #50000;
    while (expected.size() != 0 && expected[0].optional)
      void'(expected.pop_front());
    if (test != "loss" && expected.size() != 0)
      fail($sformatf("%0d accepted samples never delivered", expected.size()));

    $display("test=%s seed=%0d accepted=%0d delivered=%0d restarts=%0d flushed_or_lost=%0d loss_pulses=%0d",
             test, seed, accepted, delivered, restarts, gaps, loss_pulses);
    if (errors == 0 && delivered > 1000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
