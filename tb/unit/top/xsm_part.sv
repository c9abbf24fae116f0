// behavioural stand-in of the partition for the top's unit benches
module xsm_part (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sample_valid,
  input  logic        sample_restart,
  input  logic [63:0] sample_data,
  input  logic        config_valid,
  input  logic        config_write,
  input  logic [9:0]  config_address,
  input  logic [31:0] config_write_data,
  output logic [31:0] config_read_data,
  output logic        config_read_valid,
  output logic        record_valid,
  input  logic        record_ready,
  output logic [64:0] record_data,
  output logic        record_overflow,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import top_bench_pkg::*;

  string path;
  int    index;

  initial begin
    path  = $sformatf("%m");
    index = path.substr(path.len() - 1, path.len() - 1).atoi();
  end

  // scan chain: an order-dependent function of the input
  assign scan_out        = {scan_in[6:0], scan_in[7]} ^ 8'(8'h11 * (index + 1));
  assign record_overflow = 1'b0;

  // nothing is judged or logged before a reset of four cycles has been
  // seen, because the reset input itself starts at random
  logic reset_q;
  logic record_ready_q;
  int   reset_cycles = 0;
  bit   seen_reset = 0;
  logic active;

  assign active = core_rst_n === 1'b1 && seen_reset;

  always_ff @(posedge core_clk) begin
    reset_q        <= core_rst_n;
    record_ready_q <= record_ready & active;
    reset_cycles   <= core_rst_n === 1'b0 ? reset_cycles + 1 : 0;
    if (reset_cycles >= 4)
      seen_reset <= 1;
  end

  // samples
  always @(posedge core_clk)
    if (active && sample_valid)
      sample_log[index].push_back('{sample_restart, sample_data});

  always @(posedge core_clk)
    if (!core_rst_n && reset_q === 1'b1)
      reset_count[index]++;

  // registers, answered exactly 4 cycles after the access
  logic [31:0] registers [1024];
  logic [2:0]  answer_pipe;
  logic [31:0] answer_data_pipe [3];
  longint      last_access_cycle;
  longint      read_due_cycle;
  longint      cycle;

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      for (int a = 0; a < 1024; a++)
        registers[a] = register_reset(index, a);
      answer_pipe       <= '0;
      config_read_valid <= 1'b0;
      config_read_data  <= '0;
      last_access_cycle = -10;
      read_due_cycle    = -10;
    end else if (active) begin
      answer_pipe[2:1]    <= answer_pipe[1:0];
      answer_data_pipe[1] <= answer_data_pipe[0];
      answer_data_pipe[2] <= answer_data_pipe[1];
      config_read_valid   <= answer_pipe[2];
      config_read_data    <= answer_pipe[2] ? answer_data_pipe[2] : 32'd0;
      answer_pipe[0]      <= 1'b0;
      if (config_valid) begin
        if (cycle - last_access_cycle < 2)
          $error("u_part%0d: accesses %0d cycles apart", index, cycle - last_access_cycle);
        if (cycle <= read_due_cycle)
          $error("u_part%0d: access before the read was answered", index);
        last_access_cycle = cycle;
        access_log[index].push_back('{config_write, int'(config_address), config_write_data, $time});
        if (config_write) begin
          registers[config_address] = config_write_data;
        end else begin
          answer_pipe[0]      <= 1'b1;
          answer_data_pipe[0] <= registers[config_address];
          read_due_cycle      = cycle + 4;
        end
      end
    end
  end

  // record port with 4 credits
  int     credits;
  int     scan_number;
  int     beat;
  int     records;
  bit     sending;
  int     pause;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits      = 4;
      sending      = 0;
      record_valid <= 1'b0;
    end else if (active) begin
      credits += int'(record_ready_q);
      if (credits > 4)
        $error("u_part%0d: more than 4 record credits", index);
      if (!sending)
        foreach (scan_requests[i])
          if (!sending && scan_requests[i].partition == index) begin
            records = scan_requests[i].records;
            scan_requests.delete(i);
            sending = 1;
            beat    = 0;
          end
      if (sending && credits > 0 && ($urandom % 8 != 0)) begin
        record_valid <= 1'b1;
        record_data  <= scan_beat(index, scan_number, records, beat);
        if (beat == 0)
          scan_log[index].push_back('{scan_number, records, $time});
        credits--;
        beat++;
        if (beat == 2 + 3 * records) begin
          sending = 0;
          scan_number++;
        end
      end else begin
        record_valid <= 1'b0;
      end
    end
  end

endmodule
