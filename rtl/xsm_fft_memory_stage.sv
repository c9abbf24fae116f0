module xsm_fft_memory_stage
  import xsm_pkg::*;
#(
  parameter int DEPTH  = 512,
  parameter bit ROTATE = 1'b0
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic signed [WORD_WIDTH-1:0] in_real,
  input  logic signed [WORD_WIDTH-1:0] in_imag,
  output logic                         out_valid,
  output logic signed [WORD_WIDTH-1:0] out_real,
  output logic signed [WORD_WIDTH-1:0] out_imag
);

  localparam int W = WORD_WIDTH;
  localparam int DEPTH_WIDTH = $clog2(DEPTH);
  localparam int POSITION_WIDTH = DEPTH_WIDTH + 1 + int'(ROTATE);
  localparam int BANK_DEPTH = (DEPTH >= 128) ? 128 : 64;
  localparam int BANKS = DEPTH / BANK_DEPTH;
  localparam int BANK_ADDRESS_WIDTH = $clog2(BANK_DEPTH);
  localparam int SELECT_WIDTH = (BANKS > 1) ? $clog2(BANKS) : 1;

  // the stage input trails the frame by the upstream delays, 1024 - 2 * DEPTH
  // samples, so the first sample after reset sits at position 2 * DEPTH
  localparam logic [POSITION_WIDTH-1:0] POSITION_START = POSITION_WIDTH'(2 * DEPTH);

  // The delay line is a ring of DEPTH words addressed by the position. Each
  // valid input reads the word of the sample DEPTH earlier, and its own
  // feedback value is written to that word three cycles later. The input waits
  // two cycles for the registered read data, so the loop still spans exactly
  // DEPTH valid samples, and a read never meets a write to its own address.

  // position in the block
  logic [POSITION_WIDTH-1:0] position;
  logic [SELECT_WIDTH-1:0]   read_select;
  logic                      combine;
  logic                      rotate;

  always_ff @(posedge clock)
    if (!reset_n)
      position <= POSITION_START;
    else if (in_valid)
      position <= position + 1'b1;

  assign combine = position[DEPTH_WIDTH];

  if (ROTATE) begin : g_rotate
    assign rotate = position[DEPTH_WIDTH+1];
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

  if (BANKS > 1) begin : g_read_select
    assign read_select = position[DEPTH_WIDTH-1:BANK_ADDRESS_WIDTH];
  end else begin : g_read_single
    assign read_select = '0;
  end

  // input waits for the read data
  logic                    wait_valid   [2];
  logic signed [W-1:0]     wait_real    [2];
  logic signed [W-1:0]     wait_imag    [2];
  logic                    wait_combine [2];
  logic                    wait_rotate  [2];
  logic [SELECT_WIDTH-1:0] wait_select  [2];

  always_ff @(posedge clock)
    if (!reset_n) begin
      wait_valid[0] <= 1'b0;
      wait_valid[1] <= 1'b0;
    end else begin
      wait_valid[0] <= in_valid;
      wait_valid[1] <= wait_valid[0];
    end

  always_ff @(posedge clock) begin
    wait_real[0]    <= in_real;
    wait_imag[0]    <= in_imag;
    wait_combine[0] <= combine;
    wait_rotate[0]  <= rotate;
    wait_select[0]  <= read_select;
    wait_real[1]    <= wait_real[0];
    wait_imag[1]    <= wait_imag[0];
    wait_combine[1] <= wait_combine[0];
    wait_rotate[1]  <= wait_rotate[0];
    wait_select[1]  <= wait_select[0];
  end

  // write side
  logic [DEPTH_WIDTH-1:0]  write_position;
  logic [SELECT_WIDTH-1:0] write_select;
  logic                    write_valid;
  logic signed [W-1:0]     write_real;
  logic signed [W-1:0]     write_imag;
  logic [63:0]             write_word;

  always_ff @(posedge clock)
    if (!reset_n)
      write_position <= '0;
    else if (write_valid)
      write_position <= write_position + 1'b1;

  if (BANKS > 1) begin : g_write_select
    assign write_select = write_position[DEPTH_WIDTH-1:BANK_ADDRESS_WIDTH];
  end else begin : g_write_single
    assign write_select = '0;
  end

  assign write_word = {{(32-W){1'b0}}, write_imag, {(32-W){1'b0}}, write_real};

  // banks with their read data registers
  logic                read_pending [BANKS];
  logic signed [W-1:0] bank_real    [BANKS];
  logic signed [W-1:0] bank_imag    [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        read_enable;
    logic        write_enable;
    logic [63:0] read_data;

    assign read_enable  = in_valid && read_select == SELECT_WIDTH'(bank);
    assign write_enable = write_valid && write_select == SELECT_WIDTH'(bank);

    if (BANK_DEPTH == 128) begin : g_macro
      xsm_regfile_128x64 u_regfile (
        .clock         (clock),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (position[BANK_ADDRESS_WIDTH-1:0]),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_position[BANK_ADDRESS_WIDTH-1:0]),
        .write_data    (write_word)
      );
    end else begin : g_macro
      xsm_regfile_64x64 u_regfile (
        .clock         (clock),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (position[BANK_ADDRESS_WIDTH-1:0]),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_position[BANK_ADDRESS_WIDTH-1:0]),
        .write_data    (write_word)
      );
    end

    always_ff @(posedge clock)
      if (!reset_n)
        read_pending[bank] <= 1'b0;
      else
        read_pending[bank] <= read_enable;

    always_ff @(posedge clock)
      if (read_pending[bank]) begin
        bank_real[bank] <= read_data[W-1:0];
        bank_imag[bank] <= read_data[32+W-1:32];
      end
  end

  // butterfly
  logic signed [W-1:0] held_real;
  logic signed [W-1:0] held_imag;
  logic signed [W-1:0] result_real;
  logic signed [W-1:0] result_imag;
  logic signed [W-1:0] feedback_real;
  logic signed [W-1:0] feedback_imag;

  if (BANKS > 1) begin : g_held_select
    assign held_real = bank_real[wait_select[1]];
    assign held_imag = bank_imag[wait_select[1]];
  end else begin : g_held_single
    assign held_real = bank_real[0];
    assign held_imag = bank_imag[0];
  end

  xsm_fft_butterfly u_butterfly (
    .combine       (wait_combine[1]),
    .rotate        (wait_rotate[1]),
    .held_real     (held_real),
    .held_imag     (held_imag),
    .new_real      (wait_real[1]),
    .new_imag      (wait_imag[1]),
    .out_real      (result_real),
    .out_imag      (result_imag),
    .feedback_real (feedback_real),
    .feedback_imag (feedback_imag)
  );

  always_ff @(posedge clock)
    if (!reset_n) begin
      out_valid   <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      out_valid   <= wait_valid[1];
      write_valid <= wait_valid[1];
    end

  always_ff @(posedge clock)
    if (wait_valid[1]) begin
      out_real   <= result_real;
      out_imag   <= result_imag;
      write_real <= feedback_real;
      write_imag <= feedback_imag;
    end

endmodule
