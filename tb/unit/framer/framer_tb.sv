module framer_tb;

  import xsm_pkg::*;

  localparam int W = WORD_WIDTH;

  // pair start decision to the pair's first sample at the outputs
  localparam int OUTPUT_LATENCY = 8;

  logic clock;
  logic reset_n;

  initial clock = 1'b0;
  always #339 clock = ~clock;

  int cycle;
  initial cycle = 0;
  always @(posedge clock) cycle <= cycle + 1;

  // partition pins
  logic        sample_valid;
  logic        sample_restart;
  logic [63:0] sample_data;
  logic        pin_config_valid;
  logic        pin_config_write;
  logic [9:0]  pin_config_address;
  logic [31:0] pin_config_write_data;
  logic        dropped_record_pulse;
  logic        scan_pulse;
  logic        discard_pulse;

  // partition edge registers for the config port
  logic        config_valid;
  logic        config_write;
  logic [9:0]  config_address;
  logic [31:0] config_write_data;

  always_ff @(posedge clock) begin
    config_valid      <= reset_n & pin_config_valid;
    config_write      <= pin_config_write;
    config_address    <= pin_config_address;
    config_write_data <= pin_config_write_data;
  end

  logic        config_read_valid;
  logic [31:0] config_read_data;
  logic        window_access;
  logic        window_write;
  logic [7:0]  window_address;
  logic [31:0] window_write_data;
  logic [31:0] window_read_data;
  logic        average_write;
  logic [7:0]  average_count;
  logic [7:0]  cfar_scale;
  logic [1:0]  cfar_guard;
  logic [31:0] cfar_floor;
  logic        frame_valid;
  logic [W-1:0] frame_real;
  logic [W-1:0] frame_imag;
  logic        pair_tag_valid;
  pair_tag_t   pair_tag;
  logic        lost_sample_pulse;

  xsm_registers u_registers (
    .clock                (clock),
    .reset_n              (reset_n),
    .config_valid         (config_valid),
    .config_write         (config_write),
    .config_address       (config_address),
    .config_write_data    (config_write_data),
    .config_read_valid    (config_read_valid),
    .config_read_data     (config_read_data),
    .window_access        (window_access),
    .window_write         (window_write),
    .window_address       (window_address),
    .window_write_data    (window_write_data),
    .window_read_data     (window_read_data),
    .average_write        (average_write),
    .average_count        (average_count),
    .cfar_scale           (cfar_scale),
    .cfar_guard           (cfar_guard),
    .cfar_floor           (cfar_floor),
    .lost_sample_pulse    (lost_sample_pulse),
    .dropped_record_pulse (dropped_record_pulse),
    .scan_pulse           (scan_pulse),
    .discard_pulse        (discard_pulse)
  );

  xsm_framer u_framer (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .sample_valid      (sample_valid),
    .sample_restart    (sample_restart),
    .sample_data       (sample_data),
    .window_access     (window_access),
    .window_write      (window_write),
    .window_address    (window_address),
    .window_write_data (window_write_data),
    .window_read_data  (window_read_data),
    .average_write     (average_write),
    .average_count     (average_count),
    .frame_valid       (frame_valid),
    .frame_real        (frame_real),
    .frame_imag        (frame_imag),
    .pair_tag_valid    (pair_tag_valid),
    .pair_tag          (pair_tag),
    .lost_sample_pulse (lost_sample_pulse)
  );

  int errors;
  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // kept samples, split into epochs at each restart
  logic [63:0] kept_samples [$];
  int          epoch_start [$];
  bit          pending_sample;
  bit          pending_restart;
  logic [63:0] pending_data;
  bit          after_drop;
  int          lost_total;
  int          samples_sent;

  initial begin
    pending_sample = 0;
    after_drop = 0;
    lost_total = 0;
    samples_sent = 0;
  end

  always @(posedge clock) begin
    if (reset_n) begin
      if (lost_sample_pulse && !pending_sample)
        fail("lost sample pulse without a sample");
      if (pending_sample) begin
        if (lost_sample_pulse) begin
          lost_total++;
          after_drop = 1;
          if (pending_restart)
            fail("sample with a restart mark was dropped");
        end else begin
          if (pending_restart || after_drop || epoch_start.size() == 0)
            epoch_start.push_back(kept_samples.size());
          kept_samples.push_back(pending_data);
          after_drop = 0;
        end
      end
      pending_sample  = sample_valid;
      pending_restart = sample_restart;
      pending_data    = sample_data;
      if (sample_valid)
        samples_sent++;
    end else begin
      pending_sample = 0;
      after_drop = 1;
    end
  end

  function automatic int epoch_length(int epoch);
    if (epoch + 1 < epoch_start.size())
      return epoch_start[epoch + 1] - epoch_start[epoch];
    return kept_samples.size() - epoch_start[epoch];
  endfunction

  // window as written to the memory, live and as seen by each pair
  logic [31:0] window_live [256];
  logic [31:0] window_pairs [256];
  int          landing_cycle [$];
  logic [7:0]  landing_address [$];
  logic [31:0] landing_data [$];
  int          landings_applied;

  int          average_cycle [$];
  logic [7:0]  average_value [$];
  int          averages_applied;
  logic [7:0]  average_at_pairs;

  initial begin
    landings_applied = 0;
    averages_applied = 0;
    average_at_pairs = 8'd0;
  end

  // writes as requested on the config port, and when each reaches the memory
  logic [7:0]  requested_address [$];
  logic [31:0] requested_data [$];
  int          requested_cycle [$];
  int          held_writes;
  int          deferred_reads;
  int          restart_at_start;

  initial begin
    held_writes = 0;
    deferred_reads = 0;
    restart_at_start = 0;
  end

  always @(posedge clock) begin
    if (config_valid && config_write && config_address[9:8] == 2'b01) begin
      requested_address.push_back(config_address[7:0]);
      requested_data.push_back(config_write_data);
      requested_cycle.push_back(cycle);
    end
    if (reset_n && u_framer.u_window.enable && u_framer.u_window.write) begin
      if (requested_address.size() == 0) begin
        fail("window write without a request");
      end else begin
        if (u_framer.u_window.address !== requested_address[0] ||
            u_framer.u_window.write_data !== requested_data[0])
          fail("window write does not match its request");
        if (u_framer.hold_valid)
          held_writes++;
        window_live[requested_address[0]] = requested_data[0];
        landing_cycle.push_back(cycle);
        landing_address.push_back(requested_address[0]);
        landing_data.push_back(requested_data[0]);
        void'(requested_address.pop_front());
        void'(requested_data.pop_front());
        void'(requested_cycle.pop_front());
      end
    end
    if (requested_cycle.size() != 0 && requested_cycle[0] < cycle)
      fail("window write waits more than one cycle");
    if (u_framer.window_deferred)
      deferred_reads++;
    if (reset_n && u_framer.pair_start && u_framer.restart_now)
      restart_at_start++;
    if (average_write) begin
      average_cycle.push_back(cycle);
      average_value.push_back(average_count);
    end
  end

  // reference of one windowed component
  function automatic logic [W-1:0] windowed(logic [15:0] sample, logic [15:0] coefficient);
    longint product;
    product = longint'($signed(sample)) * longint'({16'd0, coefficient}) + (longint'(1) << (31 - W));
    product = product >>> (32 - W);
    if (product > (longint'(1) << (W - 1)) - 1)
      product = (longint'(1) << (W - 1)) - 1;
    return W'(product);
  endfunction

  function automatic logic [15:0] coefficient_at(int tap);
    int index;
    index = tap < 512 ? tap : 1023 - tap;
    return index[0] ? window_pairs[index / 2][31:16] : window_pairs[index / 2][15:0];
  endfunction

  // pair capture
  logic [W-1:0] pair_real [2048];
  logic [W-1:0] pair_imag [2048];
  int           pair_fill;
  int           pair_first_cycle;
  int           pair_last_cycle;

  int  current_epoch;
  bit  epoch_has_pair;
  int  last_pair_index;
  bit  have_previous;
  int  previous_start;
  int  pairs_checked;
  int  pairs_discarded;
  int  pairs_restarted;
  int  pairs_data_checked;

  initial begin
    pair_fill = 0;
    current_epoch = 0;
    epoch_has_pair = 0;
    last_pair_index = 0;
    have_previous = 0;
    previous_start = 0;
    pairs_checked = 0;
    pairs_discarded = 0;
    pairs_restarted = 0;
    pairs_data_checked = 0;
  end

  function automatic int pair_mismatch(int epoch, int pair_index, bit report);
    int base;
    base = epoch_start[epoch] + 512 * pair_index;
    if (epoch_length(epoch) < 512 * pair_index + 1024)
      return 1;
    for (int position = 0; position < 2048; position++) begin
      int          tap;
      logic [63:0] sample;
      logic [15:0] coefficient;
      logic [W-1:0] expected_real;
      logic [W-1:0] expected_imag;
      tap         = position % 1024;
      sample      = kept_samples[base + tap];
      coefficient = coefficient_at(tap);
      if (position < 1024) begin
        expected_real = windowed(sample[63:48], coefficient);
        expected_imag = windowed(sample[47:32], coefficient);
      end else begin
        expected_real = windowed(sample[31:16], coefficient);
        expected_imag = windowed(sample[15:0], coefficient);
      end
      if (pair_real[position] !== expected_real || pair_imag[position] !== expected_imag) begin
        if (report)
          fail($sformatf("epoch %0d pair %0d position %0d: got %h %h, expected %h %h",
                         epoch, pair_index, position, pair_real[position], pair_imag[position],
                         expected_real, expected_imag));
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_pair();
    int  start;
    int  pair_index;
    int  epoch;
    bit  found;
    bit  expect_restart;
    bit  expect_discard;

    start = pair_first_cycle - OUTPUT_LATENCY;

    // window and count in effect when the pair started
    while (landings_applied < landing_cycle.size() && landing_cycle[landings_applied] <= start) begin
      window_pairs[landing_address[landings_applied]] = landing_data[landings_applied];
      landings_applied++;
    end
    while (averages_applied < average_cycle.size() && average_cycle[averages_applied] <= start) begin
      average_at_pairs = average_value[averages_applied];
      averages_applied++;
    end

    expect_restart = !have_previous;
    expect_discard = 0;
    foreach (landing_cycle[index]) begin
      if (landing_cycle[index] > start && landing_cycle[index] <= start + 2048)
        expect_discard = 1;
      if (have_previous && landing_cycle[index] > previous_start + 2048 && landing_cycle[index] <= start)
        expect_restart = 1;
    end
    foreach (average_cycle[index])
      if (have_previous && average_cycle[index] > previous_start && average_cycle[index] <= start)
        expect_restart = 1;

    if (pair_tag.timestamp[8:0] != 0)
      fail($sformatf("timestamp %0d is not a multiple of 512", pair_tag.timestamp));
    pair_index = int'(pair_tag.timestamp / 512);

    // find the epoch the pair belongs to
    found = 0;
    epoch = current_epoch;
    if (pair_index != 0) begin
      if (!epoch_has_pair || pair_index != last_pair_index + 1)
        fail($sformatf("pair %0d follows pair %0d of epoch %0d", pair_index, last_pair_index, current_epoch));
      found = 1;
    end else begin
      for (int candidate = epoch_has_pair ? current_epoch + 1 : current_epoch;
           candidate < epoch_start.size() && !found; candidate++) begin
        if (epoch_length(candidate) >= 1024 &&
            (pair_tag.discard || pair_mismatch(candidate, 0, 0) == 0)) begin
          epoch = candidate;
          found = 1;
        end
      end
      if (!found)
        fail("no epoch matches a pair with timestamp 0");
    end
    if (epoch != current_epoch || !epoch_has_pair)
      expect_restart = 1;
    current_epoch = epoch;
    epoch_has_pair = 1;
    last_pair_index = pair_index;

    if (pair_tag.restart !== expect_restart)
      fail($sformatf("pair started at %0d: restart %0d, expected %0d", start, pair_tag.restart, expect_restart));
    if (pair_tag.discard !== expect_discard)
      fail($sformatf("pair started at %0d: discard %0d, expected %0d", start, pair_tag.discard, expect_discard));
    if (pair_tag.count_minus_1 !== average_at_pairs)
      fail($sformatf("pair started at %0d: count %0d, expected %0d", start, pair_tag.count_minus_1, average_at_pairs));

    if (found && !pair_tag.discard) begin
      void'(pair_mismatch(epoch, pair_index, 1));
      pairs_data_checked++;
    end

    pairs_checked++;
    if (pair_tag.discard)
      pairs_discarded++;
    if (pair_tag.restart)
      pairs_restarted++;
    have_previous = 1;
    previous_start = start;
  endfunction

  always @(posedge clock) begin
    if (!reset_n) begin
      pair_fill = 0;
    end else begin
      if (pair_tag_valid) begin
        if (pair_fill != 2048 || cycle != pair_last_cycle + 1)
          fail($sformatf("pair tag after %0d samples", pair_fill));
        else
          check_pair();
        pair_fill = 0;
      end
      if (frame_valid) begin
        if (pair_fill == 2048)
          fail("a pair's tag is missing");
        if (pair_fill == 0)
          pair_first_cycle = cycle;
        else if (cycle != pair_last_cycle + 1)
          fail($sformatf("gap inside a pair after %0d samples", pair_fill));
        if (pair_fill < 2048) begin
          pair_real[pair_fill] = frame_real;
          pair_imag[pair_fill] = frame_imag;
          pair_fill++;
        end
        pair_last_cycle = cycle;
      end
    end
  end

  // register model and read answers
  logic [7:0]  model_average;
  logic [7:0]  model_scale;
  logic [1:0]  model_guard;
  logic [31:0] model_floor;
  int          count_lost;
  int          count_dropped;
  int          count_scans;
  int          count_discards;
  logic [31:0] expected_answer [$];
  int          expected_answer_cycle [$];
  int          reads_checked;
  int          window_reads_checked;

  task automatic reset_model();
    model_average = 8'd0;
    model_scale = 8'd64;
    model_guard = 2'd2;
    model_floor = 32'd0;
    count_lost = 0;
    count_dropped = 0;
    count_scans = 0;
    count_discards = 0;
    expected_answer.delete();
    expected_answer_cycle.delete();
  endtask

  initial begin
    reads_checked = 0;
    window_reads_checked = 0;
  end

  function automatic logic [31:0] register_value(logic [9:0] address);
    case (address)
      10'd0: return 32'h5850_0000 + W;
      10'd1: return {24'd0, model_average};
      10'd2: return {24'd0, model_scale};
      10'd3: return {30'd0, model_guard};
      10'd4: return model_floor;
      10'd5: return count_lost > 65535 ? 32'd65535 : 32'(count_lost);
      10'd6: return count_dropped > 65535 ? 32'd65535 : 32'(count_dropped);
      10'd7: return 32'(count_scans % 65536);
      10'd8: return 32'(count_discards % 65536);
      default: return address[9:8] == 2'b01 ? window_live[address[7:0]] : 32'd0;
    endcase
  endfunction

  always @(posedge clock) begin
    if (!reset_n) begin
      reset_model();
    end else begin
      // answer due in this cycle
      if (expected_answer_cycle.size() != 0 && expected_answer_cycle[0] == cycle) begin
        if (!config_read_valid)
          fail("read answer missing");
        else if (config_read_data !== expected_answer[0])
          fail($sformatf("read answer %h, expected %h", config_read_data, expected_answer[0]));
        else
          reads_checked++;
        void'(expected_answer.pop_front());
        void'(expected_answer_cycle.pop_front());
      end else begin
        if (config_read_valid)
          fail("read answer at an unexpected cycle");
        if (config_read_data !== 32'd0)
          fail("read data not 0 outside an answer");
      end

      // access seen by the register block in this cycle
      if (config_valid && !config_write) begin
        expected_answer.push_back(register_value(config_address));
        expected_answer_cycle.push_back(cycle + 3);
        if (config_address[9:8] == 2'b01)
          window_reads_checked++;
      end
      if (config_valid && config_write) begin
        case (config_address)
          10'd1: model_average = config_write_data[7:0];
          10'd2: model_scale = config_write_data[7:0];
          10'd3: model_guard = config_write_data[1:0];
          10'd4: model_floor = config_write_data;
          default: ;
        endcase
      end

      // increments land after the read of the same cycle
      if (lost_sample_pulse) count_lost++;
      if (dropped_record_pulse) count_dropped++;
      if (scan_pulse) count_scans++;
      if (discard_pulse) count_discards++;
    end
  end

  // drivers, called just after a rising edge
  task automatic step(int cycles);
    repeat (cycles) @(posedge clock);
  endtask

  function automatic logic [15:0] random_component();
    case ($urandom_range(0, 15))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] random_coefficient();
    case ($urandom_range(0, 15))
      0, 1: return 16'hffff;
      2: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic put_sample(bit restart);
    sample_valid   <= 1'b1;
    sample_restart <= restart;
    sample_data    <= {random_component(), random_component(), random_component(), random_component()};
    @(posedge clock);
    sample_valid   <= 1'b0;
    sample_restart <= 1'b0;
  endtask

  // one sample every four cycles, each delayed by up to jitter cycles
  task automatic send_nominal(int count, int jitter, int restart_index);
    int previous_time;
    int origin;
    previous_time = -1;
    origin = 0;
    for (int index = 0; index < count; index++) begin
      int target;
      target = origin + 4 * index + $urandom_range(0, jitter);
      if (target <= previous_time)
        target = previous_time + 1;
      step(target - previous_time - 1);
      put_sample(index == restart_index);
      previous_time = target;
    end
  endtask

  task automatic send_burst(int count);
    repeat (count) put_sample(1'b0);
  endtask

  bit access_busy;
  initial access_busy = 0;

  task automatic config_access(bit write, logic [9:0] address, logic [31:0] data);
    while (access_busy) @(posedge clock);
    access_busy = 1;
    pin_config_valid      <= 1'b1;
    pin_config_write      <= write;
    pin_config_address    <= address;
    pin_config_write_data <= write ? data : 32'($urandom);
    @(posedge clock);
    pin_config_valid      <= 1'b0;
    pin_config_write      <= 1'b0;
    @(posedge clock);
    access_busy = 0;
  endtask

  task automatic config_write_word(logic [9:0] address, logic [31:0] data);
    config_access(1'b1, address, data);
  endtask

  task automatic config_read_word(logic [9:0] address);
    config_access(1'b0, address, 32'd0);
  endtask

  task automatic load_window();
    for (int word = 0; word < 256; word++) begin
      logic [31:0] data;
      data = {random_coefficient(), random_coefficient()};
      if (word == 0) data[15:0] = 16'hffff;
      if (word == 255) data[31:16] = 16'h0000;
      config_write_word(10'd256 + 10'(word), data);
    end
  endtask

  // random reads of every kind while samples flow
  bit traffic_on;
  initial traffic_on = 0;

  task automatic read_traffic();
    while (traffic_on) begin
      step($urandom_range(0, 12));
      case ($urandom_range(0, 3))
        0: config_read_word(10'($urandom_range(0, 9)));
        default: config_read_word(10'd256 + 10'($urandom_range(0, 255)));
      endcase
    end
  endtask

  task automatic wait_reading(bit level);
    while (u_framer.reading !== level) @(posedge clock);
  endtask

  task automatic drain();
    step(2048 * 3);
  endtask

  task automatic expect_delta(string name, int first, int last, int minimum, int maximum);
    if (last - first < minimum || last - first > maximum)
      fail($sformatf("%s: %0d, expected %0d to %0d", name, last - first, minimum, maximum));
    else
      $display("  %s: %0d", name, last - first);
  endtask

  task automatic apply_reset();
    reset_n <= 1'b0;
    step(4);
    reset_n <= 1'b1;
    step(2);
  endtask

  int pairs_before;
  int restarts_before;
  int discards_before;
  int lost_before;
  int epoch_first;
  bit burst_done;

  initial begin
    reset_n = 1'b0;
    sample_valid = 1'b0;
    sample_restart = 1'b0;
    sample_data = '0;
    pin_config_valid = 1'b0;
    pin_config_write = 1'b0;
    pin_config_address = '0;
    pin_config_write_data = '0;
    dropped_record_pulse = 1'b0;
    scan_pulse = 1'b0;
    discard_pulse = 1'b0;
    step(3);
    apply_reset();

    $display("registers after reset");
    for (int address = 0; address < 10; address++) begin
      config_read_word(10'(address));
      step(3);
    end
    config_read_word(10'd255);
    config_read_word(10'd512);
    config_read_word(10'd1023);
    config_write_word(10'd3, 32'hffff_ffff);
    config_write_word(10'd2, 32'h1234_5678);
    config_write_word(10'd4, 32'hdead_beef);
    config_write_word(10'd0, 32'h0000_0001);
    config_write_word(10'd9, 32'h0000_0001);
    for (int address = 0; address < 10; address++)
      config_read_word(10'(address));

    $display("window load and read back");
    load_window();
    for (int word = 0; word < 256; word++) begin
      config_read_word(10'd256 + 10'(word));
    end
    config_write_word(10'd1, 32'd7);

    $display("nominal stream with jitter and read traffic");
    pairs_before = pairs_checked;
    epoch_first = epoch_start.size();
    traffic_on = 1;
    fork
      begin
        send_nominal(512 * 12, 3, 0);
        traffic_on = 0;
      end
      read_traffic();
    join
    drain();
    expect_delta("pairs", pairs_before, pairs_checked, 11, 11);
    expect_delta("epochs", epoch_first, epoch_start.size(), 1, 1);

    $display("wide jitter");
    pairs_before = pairs_checked;
    lost_before = lost_total;
    traffic_on = 1;
    fork
      begin
        send_nominal(512 * 10, 40, 0);
        traffic_on = 0;
      end
      read_traffic();
    join
    drain();
    expect_delta("pairs", pairs_before, pairs_checked, 9, 9);
    expect_delta("lost samples", lost_before, lost_total, 0, 0);

    $display("window write during a pair, then read after write");
    pairs_before = pairs_checked;
    discards_before = pairs_discarded;
    restarts_before = pairs_restarted;
    fork
      send_nominal(512 * 16, 3, 0);
      begin
        step(512 * 4 * 3);
        wait_reading(1'b1);
        step(100);
        for (int index = 0; index < 20; index++) begin
          logic [9:0] address;
          address = 10'd256 + 10'($urandom_range(0, 255));
          config_write_word(address, $urandom);
          config_read_word(address);
          step($urandom_range(0, 3));
          config_read_word(address);
          step(3);
        end
        step(2048 * 2);
        for (int index = 0; index < 4; index++) begin
          logic [9:0] address;
          address = 10'd256 + 10'($urandom_range(0, 255));
          wait_reading(1'b1);
          step($urandom_range(1, 1500));
          config_write_word(address, $urandom);
          step(1);
          config_read_word(address);
          step(2048);
        end
      end
    join
    drain();
    expect_delta("discarded pairs", discards_before, pairs_discarded, 5, 6);
    expect_delta("restarted pairs", restarts_before, pairs_restarted, 1, 1);

    $display("AVERAGE_COUNT write");
    restarts_before = pairs_restarted;
    fork
      send_nominal(512 * 10, 3, 0);
      begin
        step(512 * 4 * 4 + 777);
        config_write_word(10'd1, 32'd200);
        step(2048 * 2 + 333);
        config_write_word(10'd1, 32'd255);
        config_read_word(10'd1);
      end
    join
    drain();
    expect_delta("restarted pairs", restarts_before, pairs_restarted, 3, 3);

    $display("window write between pairs");
    restarts_before = pairs_restarted;
    discards_before = pairs_discarded;
    send_nominal(512 * 3 + 100, 3, 0);
    step(2048 * 2);
    if (u_framer.reading)
      fail("framer still reading");
    config_write_word(10'd256 + 10'd17, 32'h8000_ffff);
    send_nominal(512 * 4, 3, -1);
    drain();
    expect_delta("restarted pairs", restarts_before, pairs_restarted, 2, 2);
    expect_delta("discarded pairs", discards_before, pairs_discarded, 0, 0);

    $display("restart mark in a half-frame");
    restarts_before = pairs_restarted;
    epoch_first = epoch_start.size();
    send_nominal(512 * 3 + 200, 3, 0);
    send_nominal(512 * 2 + 300, 3, 0);
    send_nominal(512 * 4, 3, 0);
    drain();
    expect_delta("epochs", epoch_first, epoch_start.size(), 3, 3);
    expect_delta("restarted pairs", restarts_before, pairs_restarted, 2, 3);

    $display("restart mark while a pair is read");
    epoch_first = epoch_start.size();
    pairs_before = pairs_checked;
    send_nominal(512 * 4 + 300, 3, 0);
    if (!u_framer.reading || u_framer.tap < 11'd1024)
      fail("restart mark does not land in the B half of a pair");
    send_nominal(512 * 6, 3, 0);
    drain();
    expect_delta("epochs", epoch_first, epoch_start.size(), 2, 2);

    $display("phase ahead by 400 cycles");
    lost_before = lost_total;
    pairs_before = pairs_checked;
    send_nominal(512 * 5, 3, 0);
    send_burst(134);
    send_nominal(512 * 6, 3, -1);
    drain();
    expect_delta("lost samples", lost_before, lost_total, 0, 0);
    expect_delta("pairs", pairs_before, pairs_checked, 10, 10);

    $display("phase ahead by about 500 cycles");
    lost_before = lost_total;
    pairs_before = pairs_checked;
    send_nominal(512 * 5, 0, 0);
    send_burst(166);
    send_nominal(512 * 6, 0, -1);
    drain();
    expect_delta("lost samples", lost_before, lost_total, 0, 0);
    expect_delta("pairs", pairs_before, pairs_checked, 10, 10);

    $display("phase ahead by about 530 cycles");
    lost_before = lost_total;
    send_nominal(512 * 5, 0, 0);
    send_burst(176);
    send_nominal(512 * 6, 0, -1);
    drain();
    expect_delta("lost samples", lost_before, lost_total, 1, 100);

    $display("restart mark in the cycle a pair starts");
    pairs_before = pairs_checked;
    epoch_first = epoch_start.size();
    send_nominal(1023, 3, 0);
    put_sample(1'b0);
    put_sample(1'b1);
    send_nominal(2047, 3, -1);
    drain();
    expect_delta("pairs", pairs_before, pairs_checked, 4, 4);
    expect_delta("epochs", epoch_first, epoch_start.size(), 2, 2);
    if (restart_at_start == 0)
      fail("restart mark never met a pair start");

    $display("overrun");
    lost_before = lost_total;
    restarts_before = pairs_restarted;
    epoch_first = epoch_start.size();
    send_nominal(512 * 3, 3, 0);
    send_burst(4000);
    send_nominal(512 * 6, 3, -1);
    drain();
    expect_delta("lost samples", lost_before, lost_total, 1, 4000);
    config_read_word(10'd5);
    step(4);

    $display("counters");
    for (int index = 0; index < 300; index++) begin
      fork
        config_read_word(10'(6 + index % 3));
        begin
          step(1);
          dropped_record_pulse <= 1'b1;
          scan_pulse <= index[0];
          discard_pulse <= index[1];
          @(posedge clock);
          dropped_record_pulse <= 1'b0;
          scan_pulse <= 1'b0;
          discard_pulse <= 1'b0;
        end
      join
      step($urandom_range(0, 3));
    end
    dropped_record_pulse <= 1'b1;
    scan_pulse <= 1'b1;
    discard_pulse <= 1'b1;
    step(65536 - 10);
    for (int index = 0; index < 4; index++) begin
      config_read_word(10'd6);
      config_read_word(10'd7);
      config_read_word(10'd8);
    end
    step(400);
    dropped_record_pulse <= 1'b0;
    scan_pulse <= 1'b0;
    discard_pulse <= 1'b0;
    step(2);
    for (int address = 5; address < 9; address++)
      config_read_word(10'(address));

    $display("lost sample count saturates");
    burst_done = 0;
    fork
      begin
        send_burst(200000);
        burst_done = 1;
      end
      begin
        while (!burst_done) begin
          step(997);
          config_read_word(10'd5);
        end
      end
    join
    if (count_lost < 65535 + 200)
      fail($sformatf("only %0d samples lost in the long burst", count_lost));
    send_nominal(512 * 4, 3, 0);
    drain();
    config_read_word(10'd5);
    step(4);

    $display("reset while a pair is read");
    fork
      send_nominal(512 * 4, 3, 0);
      begin
        step(512 * 4 * 3);
        wait_reading(1'b1);
        step(700);
        apply_reset();
      end
    join
    pair_fill = 0;
    have_previous = 0;
    epoch_has_pair = 0;
    current_epoch = epoch_start.size();
    config_write_word(10'd1, 32'd3);
    pairs_before = pairs_checked;
    send_nominal(512 * 6, 3, 0);
    drain();
    expect_delta("pairs after reset", pairs_before, pairs_checked, 5, 5);

    step(10);
    $display("pairs checked %0d (data %0d, discarded %0d, restarted %0d), reads checked %0d (window %0d), samples %0d, lost %0d",
             pairs_checked, pairs_data_checked, pairs_discarded, pairs_restarted, reads_checked,
             window_reads_checked, samples_sent, lost_total);
    $display("writes held for a cycle %0d, framer reads deferred %0d", held_writes, deferred_reads);
    if (held_writes == 0 || deferred_reads == 0)
      fail("window port conflicts not covered");
    if (expected_answer.size() != 0)
      fail("reads left unanswered");
    if (errors == 0)
      $display("PASS framer_tb");
    else
      $fatal(1, "FAIL framer_tb: %0d errors", errors);
    $finish;
  end

endmodule
