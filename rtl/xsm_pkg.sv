package xsm_pkg;

  // sizing parameter, 12 to 18
  localparam int WORD_WIDTH = 12;

  // frame and spectrum
  localparam int FFT_POINTS = 1024;
  localparam int HALF_FRAME = 512;

  // record path
  localparam int RECORD_STORE_DEPTH = 32;
  localparam int SUMMARY_QUEUE_DEPTH = 4;
  localparam int RECORD_CREDITS = 4;

  // cfar
  localparam int CFAR_TRAINING = 8;

  // pair mark carried from the framer to the accumulator
  typedef struct packed {
    logic restart;
    logic discard;
    logic [7:0] count_minus_1;
    logic [47:0] timestamp;
  } pair_tag_t;

endpackage
