module xsm_tap_fifo (
  input  logic        sample_clk,
  input  logic        write_reset_n,
  input  logic        tap_valid,
  input  logic [63:0] tap_data,
  input  logic        core_clk,
  input  logic        read_reset_n,
  input  logic        scan_en,
  output logic        sample_valid,
  output logic        sample_restart,
  output logic [63:0] sample_data,
  output logic        loss
);

  localparam int DEPTH = 8;

  logic [64:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       write;
  logic       restart_pending;
  logic       loss_toggle;

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic       empty;
  logic       loss_toggle_synced;
  logic       loss_toggle_seen;

  // write side
  assign full              = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write             = write_reset_n & tap_valid & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge sample_clk) begin
    if (!write_reset_n) begin
      write_binary    <= '0;
      write_gray      <= '0;
      restart_pending <= 1'b1;
      loss_toggle     <= 1'b0;
    end else if (write) begin
      write_binary    <= write_binary_next;
      write_gray      <= write_binary_next ^ (write_binary_next >> 1);
      restart_pending <= 1'b0;
    end else if (tap_valid) begin
      restart_pending <= 1'b1;
      loss_toggle     <= ~loss_toggle;
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    xsm_clock_gate u_gate (
      .clock       (sample_clk),
      .enable      (write && write_binary[2:0] == 3'(i)),
      .scan_en     (scan_en),
      .gated_clock (entry_clock[i])
    );

    logic [64:0] stored;

    always_ff @(posedge entry_clock[i])
      stored <= {restart_pending, tap_data};

    assign entry[i] = stored;
  end

  // pointer crossings
  xsm_sync #(.WIDTH(4)) u_write_gray_sync (
    .clock    (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  xsm_sync #(.WIDTH(4)) u_read_gray_sync (
    .clock    (sample_clk),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  xsm_sync u_loss_sync (
    .clock    (core_clk),
    .data_in  (loss_toggle),
    .data_out (loss_toggle_synced)
  );

  // read side
  assign empty            = read_gray == write_gray_synced;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      read_binary  <= '0;
      read_gray    <= '0;
      sample_valid <= 1'b0;
      loss         <= 1'b0;
    end else begin
      sample_valid <= ~empty;
      loss         <= loss_toggle_synced ^ loss_toggle_seen;
      if (!empty) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  // the toggle history follows the synchronizer in reset too, so the write
  // side's own reset of the toggle never shows as a loss
  always_ff @(posedge core_clk)
    loss_toggle_seen <= loss_toggle_synced;

  always_ff @(posedge core_clk)
    if (read_reset_n && !empty)
      {sample_restart, sample_data} <= entry[read_binary[2:0]];

endmodule
