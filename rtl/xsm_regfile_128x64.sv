module xsm_regfile_128x64 (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clock;
  logic write_clock;

  xsm_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  xsm_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .scan_en     (scan_en),
    .gated_clock (write_clock)
  );

  // mask bits are active high, so all ones writes the whole word
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ('1)
  );

endmodule
