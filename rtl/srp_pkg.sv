package srp_pkg;

  // sizing
  parameter int EVENTS_IN_FLIGHT = 4;
  parameter int QUEUE_DEPTH = 32;
  parameter int LANE_DEPTH = 16;
  parameter int GROUPS_OUTSTANDING = 8;
  parameter int FIFO_WORDS = 512;

  // tile and samples
  parameter int BANKS = 8;
  parameter int LANES = 8;
  parameter int SAMPLE_BITS = 14;
  parameter int TIME_BITS = 7;
  parameter int TAG_BITS = 9;
  parameter int CRYSTALS = 64;

  // ring register defaults
  parameter logic [6:0] MAX_AGE_RESET = 7'd120;
  parameter logic [6:0] MAX_AGE_LIMIT = 7'd126;
  parameter logic [31:0] BLOCK_ID = 32'h5352_5031;

  // cluster word
  typedef struct packed {
    logic [8:0] tag;
    logic [2:0] samples_minus_one;
    logic       window_5x5;
    logic [2:0] column;
    logic [2:0] row;
    logic [6:0] time_first;
  } cluster_t;

  // output word types
  parameter logic [1:0] WORD_EVENT_HEADER = 2'b10;
  parameter logic [1:0] WORD_CLUSTER_HEADER = 2'b11;

endpackage
