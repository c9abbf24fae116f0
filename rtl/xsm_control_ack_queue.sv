module xsm_control_ack_queue (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // writes of the packet being built, at free entries past the commit pointer
  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic [63:0] write_data,

  // a finished packet: mark its last beat and make it visible
  input  logic        commit,
  input  logic [4:0]  last_index,
  input  logic [4:0]  commit_size,
  output logic [4:0]  base,
  output logic [5:0]  used,

  // committed beats to the context builder
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  input  logic        beat_pop
);

  localparam int DEPTH = 32;

  logic [63:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0] last_flag;
  logic [5:0]       commit_pointer;
  logic [5:0]       read_pointer;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    xsm_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (write && write_index == 5'(i)),
      .scan_en     (scan_en),
      .gated_clock (entry_clock[i])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clock[i])
      stored <= write_data;

    assign entry[i] = stored;

    // a write clears the flag, the commit sets it and wins
    always_ff @(posedge core_clk)
      if (!reset_n)
        last_flag[i] <= 1'b0;
      else if (commit && last_index == 5'(i))
        last_flag[i] <= 1'b1;
      else if (write && write_index == 5'(i))
        last_flag[i] <= 1'b0;
  end

  // the head register takes the next committed beat, so the context builder
  // never reads through the 32-entry multiplexer
  logic fetch;

  assign fetch = commit_pointer != read_pointer && (!beat_valid || beat_pop);

  always_ff @(posedge core_clk)
    if (!reset_n) begin
      commit_pointer <= '0;
      read_pointer   <= '0;
      beat_valid     <= 1'b0;
    end else begin
      if (commit)
        commit_pointer <= commit_pointer + 6'(commit_size);
      if (fetch)
        read_pointer <= read_pointer + 6'd1;
      if (fetch)
        beat_valid <= 1'b1;
      else if (beat_pop)
        beat_valid <= 1'b0;
    end

  always_ff @(posedge core_clk)
    if (fetch) begin
      beat_data <= entry[read_pointer[4:0]];
      beat_last <= last_flag[read_pointer[4:0]];
    end

  // a fetched beat leaves its entry free
  assign base = commit_pointer[4:0];
  assign used = commit_pointer - read_pointer;

endmodule
