package xsm_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // table sizes
  localparam int SETTINGS = 32;
  localparam int MAX_TAP_LINES = 1 << 16;
  localparam int MAX_CONTROL_BEATS = 1 << 14;
  localparam int MAX_SCRIPT = 4096;
  localparam int MAX_ACK_BEATS = 1 << 13;
  localparam int MAX_CONTEXT_BEATS = 1 << 15;
  localparam int MAX_PACKET_BEATS = 4 + 3 * 32;
  localparam int MAX_STREAM_PACKETS = 1024;

  // error reporting
  localparam int MAX_REPORTED = 25;
  localparam int ABANDON_ERRORS = 200;

  // reset timing in core_clk edges: the synchronizer and fan-out take three
  // edges to reach the logic after an assertion, and the logic leaves reset
  // on the fourth edge after a release
  localparam int RESET_SETTLE_EDGES = 5;
  localparam int RELEASE_EDGES = 4;
  localparam int FIRST_ACCESS_LIMIT = 16;

  // the final wait for scans gives up after this many core cycles
  localparam int DRAIN_LIMIT = 16384;

  // settings.hex words
  localparam longint unsigned CASE_MAGIC = 64'h58534D5F43415345;
  localparam int SET_MAGIC = 0;
  localparam int SET_TAP_LINES = 1;
  localparam int SET_CONTROL_BEATS = 2;
  localparam int SET_SCRIPT_OPS = 3;
  localparam int SET_ACK_BEATS = 4;
  localparam int SET_CONTEXT_BEATS = 5;
  localparam int SET_SAMPLE_PHASE = 6;
  localparam int SET_DRIFT_STEP = 7;
  localparam int SET_DRIFT_SPAN = 8;
  localparam int SET_DRIFT_START = 9;
  localparam int SET_FIGURES = 10;
  localparam int SET_WATCHDOG = 11;
  localparam int SET_SEED = 12;
  localparam int SET_CONTROL_IDLE = 13;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT_LINE = 8'h01;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h02;
  localparam logic [7:0] OP_WAIT_SAMPLE_EDGES = 8'h03;
  localparam logic [7:0] OP_SEND = 8'h04;
  localparam logic [7:0] OP_WAIT_SENT = 8'h05;
  localparam logic [7:0] OP_WAIT_ACKS = 8'h06;
  localparam logic [7:0] OP_CHECK_ACKS = 8'h07;
  localparam logic [7:0] OP_TAPS = 8'h08;
  localparam logic [7:0] OP_ASSERT = 8'h09;
  localparam logic [7:0] OP_RELEASE = 8'h0A;
  localparam logic [7:0] OP_ARM_FIRST_ACCESS = 8'h0B;
  localparam logic [7:0] OP_STALL = 8'h0C;
  localparam logic [7:0] OP_CHECK_ARRIVED = 8'h0D;
  localparam logic [7:0] OP_WAIT_DRAIN = 8'h0E;
  localparam logic [7:0] OP_CHECK_BLOCKED = 8'h0F;
  localparam logic [7:0] OP_MEASURE = 8'h10;
  localparam logic [7:0] OP_IDLE = 8'h11;
  localparam logic [7:0] OP_ORDER = 8'h12;

  // context_tready modes
  localparam int STALL_NONE = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_HOLD = 2;

  // acknowledgement beat checks
  localparam logic [2:0] ACK_COMPARE = 3'd0;
  localparam logic [2:0] ACK_LOST_SAMPLES = 3'd1;
  localparam logic [2:0] ACK_TOP_STATUS = 3'd2;
  localparam logic [2:0] ACK_DROPPED = 3'd3;

endpackage
