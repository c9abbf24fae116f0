module wrappers_tb;

  logic clock;
  initial clock = 1'b0;
  always #339 clock = ~clock;

  // one random access stream drives every SRAM wrapper
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] read_wide;
  logic [63:0]  read_medium;
  logic [31:0]  read_narrow;

  xsm_sram_256x128 u_sram_wide (
    .clock, .scan_en (1'b0), .enable, .write, .address, .write_data, .read_data (read_wide)
  );

  xsm_sram_256x64 u_sram_medium (
    .clock, .scan_en (1'b0), .enable, .write, .address, .write_data (write_data[63:0]),
    .read_data (read_medium)
  );

  xsm_sram_256x32 u_sram_narrow (
    .clock, .scan_en (1'b0), .enable, .write, .address, .write_data (write_data[31:0]),
    .read_data (read_narrow)
  );

  // and one stream of reads and writes every register file wrapper
  logic        read_enable;
  logic        write_enable;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [63:0] regfile_write_data;
  logic [63:0] read_large;
  logic [63:0] read_small;

  xsm_regfile_128x64 u_regfile_large (
    .clock, .scan_en (1'b0), .read_enable, .read_address, .read_data (read_large),
    .write_enable, .write_address, .write_data (regfile_write_data)
  );

  xsm_regfile_64x64 u_regfile_small (
    .clock, .scan_en (1'b0), .read_enable, .read_address (read_address[5:0]),
    .read_data (read_small), .write_enable, .write_address (write_address[5:0]),
    .write_data (regfile_write_data)
  );

  logic [2:0] sync_out;

  xsm_sync #(.WIDTH (3)) u_sync (.clock, .data_in (address[2:0]), .data_out (sync_out));

  int errors;
  int sram_edges;
  int read_edges;
  int write_edges;

  initial begin
    errors = 0;
    sram_edges = 0;
    read_edges = 0;
    write_edges = 0;
  end

  always @(posedge u_sram_wide.macro_clock) sram_edges <= sram_edges + 1;
  always @(posedge u_regfile_large.read_clock) read_edges <= read_edges + 1;
  always @(posedge u_regfile_large.write_clock) write_edges <= write_edges + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endfunction

  // reference contents
  logic [127:0] sram_model [256];
  logic [63:0]  large_model [128];
  logic [63:0]  small_model [64];
  bit           sram_known [256];
  bit           large_known [128];
  bit           small_known [64];

  logic [127:0] sram_expected;
  logic [63:0]  large_expected;
  logic [63:0]  small_expected;
  bit           sram_check;
  bit           large_check;
  bit           small_check;
  int           sram_accesses;
  int           regfile_reads;
  int           regfile_writes;
  logic [2:0]   sync_previous;

  initial begin
    enable = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
    read_enable = 1'b0;
    write_enable = 1'b0;
    read_address = '0;
    write_address = '0;
    regfile_write_data = '0;
    sram_check = 0;
    large_check = 0;
    small_check = 0;
    sram_accesses = 0;
    regfile_reads = 0;
    regfile_writes = 0;
    sync_previous = '0;
    repeat (3) @(posedge clock);

    for (int step = 0; step < 20000; step++) begin
      // outputs of the previous cycle's reads
      if (sram_check) begin
        if (read_wide !== sram_expected)
          fail($sformatf("256x128 read %h, expected %h", read_wide, sram_expected));
        if (read_medium !== sram_expected[63:0])
          fail($sformatf("256x64 read %h, expected %h", read_medium, sram_expected[63:0]));
        if (read_narrow !== sram_expected[31:0])
          fail($sformatf("256x32 read %h, expected %h", read_narrow, sram_expected[31:0]));
      end
      if (large_check && read_large !== large_expected)
        fail($sformatf("128x64 read %h, expected %h", read_large, large_expected));
      if (small_check && read_small !== small_expected)
        fail($sformatf("64x64 read %h, expected %h", read_small, small_expected));
      if (step > 3 && sync_out !== sync_previous)
        fail("synchronizer is not two flip-flops deep");
      sync_previous = address[2:0];

      // next accesses
      enable     <= $urandom_range(0, 2) != 0;
      write      <= $urandom_range(0, 2) == 0 || step < 600;
      address    <= 8'($urandom_range(0, 255));
      write_data <= {$urandom, $urandom, $urandom, $urandom};
      read_enable  <= $urandom_range(0, 1) != 0 && step >= 300;
      write_enable <= $urandom_range(0, 2) != 0 || step < 300;
      read_address  <= step < 300 ? 7'(step) : 7'($urandom_range(0, 127));
      write_address <= step < 300 ? 7'(step) : 7'($urandom_range(0, 127));
      regfile_write_data <= {$urandom, $urandom};
      @(posedge clock);

      // reference, as the macros saw this edge, read data valid in the next cycle only
      sram_check = enable && !write && sram_known[address];
      large_check = read_enable && large_known[read_address]
                 && !(write_enable && read_address == write_address);
      small_check = read_enable && small_known[read_address[5:0]]
                 && !(write_enable && read_address[5:0] == write_address[5:0]);
      sram_expected = sram_model[address];
      large_expected = large_model[read_address];
      small_expected = small_model[read_address[5:0]];
      if (enable) begin
        sram_accesses++;
        if (write) begin
          sram_model[address] = write_data;
          sram_known[address] = 1;
        end
      end
      if (read_enable)
        regfile_reads++;
      if (write_enable) begin
        regfile_writes++;
        large_model[write_address] = regfile_write_data;
        large_known[write_address] = 1;
        small_model[write_address[5:0]] = regfile_write_data;
        small_known[write_address[5:0]] = 1;
      end
      #1;
    end

    // the macros saw a clock edge only with an access
    if (sram_edges != sram_accesses)
      fail($sformatf("SRAM clock edges %0d, accesses %0d", sram_edges, sram_accesses));
    if (read_edges != regfile_reads || write_edges != regfile_writes)
      fail($sformatf("register file edges %0d/%0d, accesses %0d/%0d",
                     read_edges, write_edges, regfile_reads, regfile_writes));

    $display("SRAM accesses %0d, register file reads %0d and writes %0d",
             sram_accesses, regfile_reads, regfile_writes);
    if (errors == 0)
      $display("PASS wrappers_tb");
    else
      $fatal(1, "FAIL wrappers_tb: %0d errors", errors);
    $finish;
  end

endmodule
