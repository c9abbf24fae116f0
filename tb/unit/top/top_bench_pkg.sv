package top_bench_pkg;

  typedef struct {
    bit          write;
    int          address;
    logic [31:0] data;
    longint      time_ps;
  } access_t;

  typedef struct {
    int     scan_number;
    int     records;
    longint first_beat_ps;
  } scan_t;

  typedef struct {
    bit          restart;
    logic [63:0] data;
  } sample_t;

  typedef struct {
    int partition;
    int records;
  } request_t;

  // scans asked of the stand-in partitions, in order
  request_t scan_requests [$];

  // what the stand-in partitions saw and did
  access_t access_log   [6][$];
  scan_t   scan_log     [6][$];
  sample_t sample_log   [6][$];
  int      reset_count  [6];

  function automatic logic [63:0] mix(input longint value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // register contents after reset in the stand-in
  function automatic logic [31:0] register_reset(input int partition, input int address);
    return {8'h50 + 8'(partition), 8'h00, 6'd0, 10'(address)};
  endfunction

  // beat i of scan number scan_number of a partition, as the partition sends it
  function automatic logic [64:0] scan_beat(input int partition, input int scan_number, input int records, input int index);
    logic [63:0] hash;
    hash = mix(longint'(partition) * 1000003 + longint'(scan_number) * 1009 + longint'(index));
    case (index)
      0:       return {1'b1, 16'd0, hash[47:0]};
      1:       return {1'b0, hash[63:51], 6'(records), hash[5:0], 39'd0};
      default: return {1'b0, hash};
    endcase
  endfunction

endpackage
