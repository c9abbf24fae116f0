`timescale 1ps/1ps

module reset_tb;

  localparam int CORE_PERIOD = 678;
  localparam int SAMPLE_PERIOD = 2712;
  localparam int RESET_LENGTH = 16 * SAMPLE_PERIOD;
  localparam int CHECK_CYCLES = 64;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  int errors = 0;
  string phase;

`ifdef XSM_TOP
  logic        sample_clk = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        control_tready;
  logic [63:0] context_tdata;
  logic [7:0]  context_tkeep;
  logic        context_tlast;
  logic        context_tvalid;
  logic [9:0]  scan_out;

  // the sample clock starts at an arbitrary phase to the core clock
  initial begin
    #250;
    forever #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;
  end

  xsm_top dut (
    .core_clk       (core_clk),
    .sample_clk     (sample_clk),
    .core_rst_n     (core_rst_n),
    .sample_rst_n   (sample_rst_n),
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
    .context_tready (1'b1),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  logic [5:0] part_record_valid;
  logic [5:0] part_config_read_valid;
  logic [5:0] part_record_overflow;
  assign part_record_valid = {dut.u_part5.record_valid, dut.u_part4.record_valid, dut.u_part3.record_valid,
                              dut.u_part2.record_valid, dut.u_part1.record_valid, dut.u_part0.record_valid};
  assign part_config_read_valid = {dut.u_part5.config_read_valid, dut.u_part4.config_read_valid,
                                   dut.u_part3.config_read_valid, dut.u_part2.config_read_valid,
                                   dut.u_part1.config_read_valid, dut.u_part0.config_read_valid};
  assign part_record_overflow = {dut.u_part5.record_overflow, dut.u_part4.record_overflow,
                                 dut.u_part3.record_overflow, dut.u_part2.record_overflow,
                                 dut.u_part1.record_overflow, dut.u_part0.record_overflow};

  task automatic check(input int cycle);
    if ($isunknown({control_tready, context_tvalid, context_tlast, context_tkeep,
                    part_record_valid, part_config_read_valid, part_record_overflow})) begin
      errors++;
      if (errors <= 10)
        $display("%s, cycle %0d after release: control_tready %b context_tvalid %b context_tlast %b context_tkeep %b, partitions record_valid %b config_read_valid %b record_overflow %b",
                 phase, cycle, control_tready, context_tvalid, context_tlast, context_tkeep,
                 part_record_valid, part_config_read_valid, part_record_overflow);
    end
  endtask
`else
  logic [31:0] config_read_data;
  logic        config_read_valid;
  logic        record_valid;
  logic [64:0] record_data;
  logic        record_overflow;
  logic [7:0]  scan_out;

  xsm_part dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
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
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  task automatic check(input int cycle);
    if ($isunknown({record_valid, config_read_valid, record_overflow})) begin
      errors++;
      if (errors <= 10)
        $display("%s, cycle %0d after release: record_valid %b config_read_valid %b record_overflow %b",
                 phase, cycle, record_valid, config_read_valid, record_overflow);
    end
  endtask
`endif

  task automatic check_after_release;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check(cycle);
    end
  endtask

  // Resets are held for their minimum length and change a quarter period away from the
  // core clock's edges. Every register starts unknown, so the first reset is of both.
  initial begin
    phase = "first reset";
    #(RESET_LENGTH);
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
`ifdef XSM_TOP
    sample_rst_n = 1'b1;
`endif
    check_after_release;

`ifdef XSM_TOP
    phase = "core reset alone";
    #(CORE_PERIOD / 4) core_rst_n = 1'b0;
    #(RESET_LENGTH) core_rst_n = 1'b1;
    check_after_release;

    phase = "sample reset alone";
    #(CORE_PERIOD / 4) sample_rst_n = 1'b0;
    #(RESET_LENGTH) sample_rst_n = 1'b1;
    check_after_release;
`endif

    if (errors) $error("%0d cycles with an unknown control output after reset", errors);
    else $display("control outputs known in every checked cycle after each reset");
    $finish;
  end

endmodule
