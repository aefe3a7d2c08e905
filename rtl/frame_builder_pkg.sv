package frame_builder_pkg;

  // block size
  localparam int PORTS = 8;
  localparam int STREAMS = 2;
  localparam int PORT_STREAMS = PORTS * STREAMS;
  localparam int LANES = 2;
  localparam int LANE_BITS = 1;
  localparam int INTERVALS = 6;
  localparam int CHAINS = 16;

  // physical block
  localparam int PB_WORDS = 65;
  localparam int PB_BITS = 4160;
  localparam int PB_COUPLES = 2080;
  localparam int SEGMENT_BEATS = 32;

  // code rates
  localparam logic [1:0] RATE_1_2 = 2'd0;
  localparam logic [1:0] RATE_16_21 = 2'd1;
  localparam logic [1:0] RATE_16_18 = 2'd2;

  localparam int CODED_BITS_1_2 = 8320;
  localparam int CODED_BITS_16_21 = 5460;
  localparam int CODED_BITS_16_18 = 4680;

  // parity columns kept, one bit for each column group of 16
  localparam logic [15:0] KEEP_1_2 = 16'hFFFF;
  localparam logic [15:0] KEEP_16_21 = 16'h1249;
  localparam logic [15:0] KEEP_16_18 = 16'h0201;

  // turbo interleaver, pi(j) = (PERM_P * j + PERM_Q[j mod 4]) mod 2080
  localparam int PERM_P = 253;
  localparam int PERM_Q0 = 0;
  localparam int PERM_Q1 = 120;
  localparam int PERM_Q2 = 1048;
  localparam int PERM_Q3 = 512;

  // response status
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_QUEUE_FULL = 3'd1;
  localparam logic [2:0] STATUS_LATE = 3'd2;
  localparam logic [2:0] STATUS_NO_TABLE = 3'd3;
  localparam logic [2:0] STATUS_BAD_RATE = 3'd4;

endpackage
