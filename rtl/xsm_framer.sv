module xsm_framer
  import xsm_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  sample_valid,
  input  logic                  sample_restart,
  input  logic [63:0]           sample_data,

  input  logic                  window_access,
  input  logic                  window_write,
  input  logic [7:0]            window_address,
  input  logic [31:0]           window_write_data,
  output logic [31:0]           window_read_data,

  input  logic                  average_write,
  input  logic [7:0]            average_count,

  output logic                  frame_valid,
  output logic [WORD_WIDTH-1:0] frame_real,
  output logic [WORD_WIDTH-1:0] frame_imag,
  output logic                  pair_tag_valid,
  output pair_tag_t             pair_tag,
  output logic                  lost_sample_pulse
);

  function automatic logic [2:0] next_bank(input logic [2:0] bank);
    return {bank[1:0], bank[2]};
  endfunction

  // control state
  logic        reading;
  logic [10:0] tap;
  logic [2:0]  pair_first;
  logic [2:0]  pair_second;
  logic        first_released;
  logic        second_release;
  logic [2:0]  held;             // banks whose half-frame is still needed
  logic [2:0]  queue_head;
  logic [1:0]  queue_count;
  logic [38:0] pair_number;
  logic [2:0]  write_bank;
  logic [8:0]  write_offset;
  logic        overrun;
  logic        restart_pending;

  // pair start and end
  logic pair_end;
  logic pair_start;
  logic reading_next;

  assign pair_end     = reading & (tap == 11'd2047);
  assign pair_start   = (~reading | pair_end) & (queue_count >= 2'd2);
  assign reading_next = pair_start | (reading & ~pair_end);

  // sample acceptance
  logic write_bank_held;
  logic restart_now;
  logic sample_drop;
  logic sample_keep;
  logic half_complete;

  assign write_bank_held = |(held & write_bank);
  assign restart_now     = sample_valid & (sample_restart | (overrun & ~write_bank_held));
  assign sample_drop     = sample_valid & ~sample_restart & (overrun | write_offset == 9'd0)
                         & write_bank_held;
  assign sample_keep     = sample_valid & ~restart_now & ~sample_drop;
  assign half_complete   = sample_keep & (write_offset == 9'd511);

  // bank release
  logic       release_first;
  logic       release_second;
  logic [2:0] pair_banks;
  logic [2:0] held_kept;
  logic [2:0] restart_bank;

  assign release_first  = reading & (tap == 11'd1534);
  assign release_second = pair_end & second_release;

  always_comb begin
    if (pair_start)
      pair_banks = queue_head | next_bank(queue_head);
    else if (reading & ~pair_end)
      pair_banks = (first_released ? 3'b000 : pair_first) | pair_second;
    else
      pair_banks = 3'b000;
  end

  // a restart keeps only the banks of a pair already being read
  assign held_kept = (restart_now ? held & pair_banks : held)
                   & ~(release_first  ? pair_first  : 3'b000)
                   & ~(release_second ? pair_second : 3'b000);

  always_comb begin
    if (~|(held_kept & write_bank))
      restart_bank = write_bank;
    else if (~|(held_kept & next_bank(write_bank)))
      restart_bank = next_bank(write_bank);
    else
      restart_bank = next_bank(next_bank(write_bank));
  end

  // queue of complete half-frames since the last restart
  logic [1:0] queue_count_next;
  logic [2:0] queue_head_next;

  always_comb begin
    queue_count_next = queue_count - {1'b0, pair_start};
    queue_head_next  = pair_start ? next_bank(queue_head) : queue_head;
    if (half_complete) begin
      if (queue_count_next == 2'd0)
        queue_head_next = write_bank;
      queue_count_next = queue_count_next + 2'd1;
    end
    if (restart_now)
      queue_count_next = 2'd0;
  end

  // window port
  logic        config_window_read;
  logic        config_window_write;
  logic        framer_window_slot;
  logic        framer_window_read;
  logic        window_deferred;
  logic        window_busy;
  logic        hold_valid;
  logic [7:0]  hold_address;
  logic [31:0] hold_data;
  logic        hold_write_now;
  logic        direct_write_now;
  logic        window_landed;

  assign config_window_read  = window_access & ~window_write;
  assign config_window_write = window_access & window_write;

  // a config read takes the framer's slot, and the framer reads one cycle later
  assign framer_window_slot = reading & ~tap[0];
  assign framer_window_read = (framer_window_slot & ~config_window_read) | window_deferred;
  assign window_busy        = config_window_read | framer_window_read;
  assign hold_write_now     = hold_valid & ~window_busy;
  assign direct_write_now   = config_window_write & ~window_busy & ~hold_valid;
  assign window_landed      = hold_write_now | direct_write_now;

  // control registers
  logic current_restart;
  logic current_discard;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reading           <= 1'b0;
      tap               <= '0;
      pair_first        <= 3'b001;
      pair_second       <= 3'b010;
      first_released    <= 1'b0;
      second_release    <= 1'b0;
      held              <= 3'b000;
      queue_head        <= 3'b001;
      queue_count       <= 2'd0;
      pair_number       <= '0;
      write_bank        <= 3'b001;
      write_offset      <= '0;
      overrun           <= 1'b0;
      restart_pending   <= 1'b1;
      current_restart   <= 1'b0;
      current_discard   <= 1'b0;
      lost_sample_pulse <= 1'b0;
      window_deferred   <= 1'b0;
      hold_valid        <= 1'b0;
    end else begin
      reading <= reading_next;

      if (pair_start) begin
        tap            <= '0;
        pair_first     <= queue_head;
        pair_second    <= next_bank(queue_head);
        first_released <= 1'b0;
      end else if (reading) begin
        tap <= tap + 11'd1;
        if (release_first)
          first_released <= 1'b1;
      end

      if (restart_now)
        second_release <= reading_next;
      else if (pair_start)
        second_release <= 1'b0;

      held        <= held_kept | (half_complete ? write_bank : 3'b000);
      queue_head  <= queue_head_next;
      queue_count <= queue_count_next;

      if (restart_now)
        pair_number <= '0;
      else if (pair_start)
        pair_number <= pair_number + 39'd1;

      // write position
      if (restart_now) begin
        write_bank   <= restart_bank;
        write_offset <= 9'd1;
        overrun      <= 1'b0;
      end else if (sample_drop) begin
        overrun <= 1'b1;
      end else if (sample_keep) begin
        write_offset <= write_offset + 9'd1;
        if (half_complete)
          write_bank <= next_bank(write_bank);
      end
      lost_sample_pulse <= sample_drop;

      // pair marks
      if (pair_start) begin
        current_restart <= restart_pending | average_write | (window_landed & ~reading);
        current_discard <= 1'b0;
        restart_pending <= restart_now;
      end else begin
        if (window_landed & reading)
          current_discard <= 1'b1;
        if (restart_now | average_write | (window_landed & ~reading))
          restart_pending <= 1'b1;
      end

      // window holding register
      window_deferred <= framer_window_slot & config_window_read;
      if (config_window_write & ~direct_write_now)
        hold_valid <= 1'b1;
      else if (hold_write_now)
        hold_valid <= 1'b0;
    end
  end

  logic [7:0]  current_count;
  logic [47:0] current_timestamp;

  always_ff @(posedge clock) begin
    if (pair_start) begin
      current_count     <= average_count;
      current_timestamp <= {pair_number, 9'd0};
    end
    if (pair_end) begin
      pair_tag.restart       <= current_restart;
      pair_tag.discard       <= current_discard | window_landed;
      pair_tag.count_minus_1 <= current_count;
      pair_tag.timestamp     <= current_timestamp;
    end
    if (config_window_write & ~direct_write_now) begin
      hold_address <= window_address;
      hold_data    <= window_write_data;
    end
  end

  // history write, one word per two samples
  logic [31:0] sample_a;
  logic [31:0] sample_b;
  logic [31:0] even_a;
  logic [31:0] even_b;
  logic        write_request;
  logic [2:0]  write_request_bank;
  logic [7:0]  write_request_address;
  logic [63:0] write_request_a;
  logic [63:0] write_request_b;

  assign sample_a = {sample_data[47:32], sample_data[63:48]};
  assign sample_b = {sample_data[15:0], sample_data[31:16]};

  always_ff @(posedge clock) begin
    if (!reset_n)
      write_request <= 1'b0;
    else
      write_request <= sample_keep & write_offset[0];
  end

  always_ff @(posedge clock) begin
    if (restart_now | (sample_keep & ~write_offset[0])) begin
      even_a <= sample_a;
      even_b <= sample_b;
    end
    if (sample_keep & write_offset[0]) begin
      write_request_bank    <= write_bank;
      write_request_address <= write_offset[8:1];
      write_request_a       <= {sample_a, even_a};
      write_request_b       <= {sample_b, even_b};
    end
  end

  // history banks, A in 2:0 and B in 5:3
  logic       history_slot;
  logic [2:0] read_bank;
  logic [5:0] history_read;
  logic [5:0] history_write;
  logic [63:0] history_data [6];

  assign history_slot = reading & ~tap[0];
  assign read_bank    = tap[9] ? pair_second : pair_first;
  assign history_read = {tap[10] ? read_bank : 3'b000, tap[10] ? 3'b000 : read_bank}
                      & {6{history_slot}};
  assign history_write = {2{write_request_bank}} & {6{write_request}};

  for (genvar bank = 0; bank < 6; bank++) begin : g_history
    xsm_sram_256x64 u_history (
      .clock      (clock),
      .scan_en    (scan_en),
      .enable     (history_read[bank] | history_write[bank]),
      .write      (history_write[bank]),
      .address    (history_write[bank] ? write_request_address : tap[8:1]),
      .write_data (bank < 3 ? write_request_a : write_request_b),
      .read_data  (history_data[bank])
    );
  end

  // window memory
  logic [7:0]  framer_window_address;
  logic [7:0]  window_memory_address;
  logic [31:0] window_memory_data;
  logic        window_read_last;

  assign framer_window_address = tap[9] ? ~tap[8:1] : tap[8:1];

  always_comb begin
    if (config_window_read)
      window_memory_address = window_address;
    else if (framer_window_read)
      window_memory_address = framer_window_address;
    else if (hold_valid)
      window_memory_address = hold_address;
    else
      window_memory_address = window_address;
  end

  xsm_sram_256x32 u_window (
    .clock      (clock),
    .scan_en    (scan_en),
    .enable     (window_busy | window_landed),
    .write      (window_landed),
    .address    (window_memory_address),
    .write_data (hold_valid ? hold_data : window_write_data),
    .read_data  (window_memory_data)
  );

  always_ff @(posedge clock)
    window_read_last <= window_busy;

  always_ff @(posedge clock)
    if (window_read_last)
      window_read_data <= window_memory_data;

  // tap pipeline control, stage k belongs to the tap issued k cycles earlier
  logic [4:1] stage_valid;
  logic [4:1] stage_odd;
  logic [4:1] stage_high;
  logic [4:1] stage_last;
  logic [3:1] stage_deferred;
  logic [5:0] stage_bank [1:3];

  always_ff @(posedge clock) begin
    if (!reset_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:1], reading};
  end

  always_ff @(posedge clock) begin
    stage_odd      <= {stage_odd[3:1], tap[0]};
    stage_high     <= {stage_high[3:1], tap[0] ^ tap[9]};
    stage_last     <= {stage_last[3:1], pair_end};
    stage_deferred <= {stage_deferred[2:1], framer_window_slot & config_window_read};
    stage_bank[1]  <= history_read;
    stage_bank[2]  <= stage_bank[1];
    stage_bank[3]  <= stage_bank[2];
  end

  // read data registered at each bank
  logic [63:0] history_captured [6];

  for (genvar bank = 0; bank < 6; bank++) begin : g_capture
    always_ff @(posedge clock)
      if (stage_bank[1][bank])
        history_captured[bank] <= history_data[bank];
  end

  // align history word and coefficients
  logic [31:0] coefficient_delayed;
  logic [31:0] coefficient_word;
  logic [63:0] history_word;
  logic [63:0] history_selected;

  always_comb begin
    history_selected = '0;
    for (int bank = 0; bank < 6; bank++)
      if (stage_bank[3][bank])
        history_selected = history_selected | history_captured[bank];
  end

  always_ff @(posedge clock) begin
    if (stage_valid[2] & ~stage_odd[2])
      coefficient_delayed <= window_read_data;
    if (stage_valid[3] & ~stage_odd[3]) begin
      coefficient_word <= stage_deferred[3] ? window_read_data : coefficient_delayed;
      history_word     <= history_selected;
    end
  end

  // multiply operands
  logic        operand_valid;
  logic        operand_last;
  logic [31:0] operand_sample;
  logic [15:0] operand_coefficient;

  always_ff @(posedge clock) begin
    operand_sample      <= stage_odd[4] ? history_word[63:32] : history_word[31:0];
    operand_coefficient <= stage_high[4] ? coefficient_word[31:16] : coefficient_word[15:0];
  end

  xsm_framer_multiply u_multiply_real (
    .clock       (clock),
    .sample      (operand_sample[15:0]),
    .coefficient (operand_coefficient),
    .product     (frame_real)
  );

  xsm_framer_multiply u_multiply_imag (
    .clock       (clock),
    .sample      (operand_sample[31:16]),
    .coefficient (operand_coefficient),
    .product     (frame_imag)
  );

  // output valid follows the two multiply stages
  logic multiply_valid;
  logic multiply_last;
  logic frame_last;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      operand_valid  <= 1'b0;
      operand_last   <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_last  <= 1'b0;
      frame_valid    <= 1'b0;
      frame_last     <= 1'b0;
      pair_tag_valid <= 1'b0;
    end else begin
      operand_valid  <= stage_valid[4];
      operand_last   <= stage_valid[4] & stage_last[4];
      multiply_valid <= operand_valid;
      multiply_last  <= operand_last;
      frame_valid    <= multiply_valid;
      frame_last     <= multiply_last;
      pair_tag_valid <= frame_last;
    end
  end

endmodule
