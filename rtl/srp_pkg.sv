`ifndef SRP_PERIODS
`define SRP_PERIODS 128
`endif

package srp_pkg;

  // sizing
  parameter int EVENTS_IN_FLIGHT = 4;
  parameter int QUEUE_DEPTH = 32;
  parameter int LANE_DEPTH = 16;
  parameter int GROUPS_OUTSTANDING = 8;
  parameter int FIFO_WORDS = 512;

  // sample periods held in the banks
  parameter int PERIODS = `SRP_PERIODS;
  parameter int TIME_BITS = $clog2(PERIODS);
  parameter int BANK_ADDRESS_BITS = TIME_BITS + 2;
  parameter logic [TIME_BITS-1:0] DEPTH_LIMIT = TIME_BITS'(PERIODS - 1);

  // tile and samples
  parameter int BANKS = 8;
  parameter int LANES = 8;
  parameter int SAMPLE_BITS = 14;
  parameter int TAG_BITS = 9;
  parameter int CRYSTALS = 64;

  // ring register defaults
  parameter logic [TIME_BITS-1:0] MAX_AGE_RESET = TIME_BITS'(PERIODS - 8);
  parameter logic [TIME_BITS-1:0] MAX_AGE_LIMIT = TIME_BITS'(PERIODS - 2);
  parameter logic [31:0] BLOCK_ID = 32'h5352_5031;

  // cluster word
  typedef struct packed {
    logic [8:0]           tag;
    logic [2:0]           samples_minus_one;
    logic                 window_5x5;
    logic [2:0]           column;
    logic [2:0]           row;
    logic [TIME_BITS-1:0] time_first;
  } cluster_t;

  parameter int CLUSTER_BITS = $bits(cluster_t);

  // output word types
  parameter logic [1:0] WORD_EVENT_HEADER = 2'b10;
  parameter logic [1:0] WORD_CLUSTER_HEADER = 2'b11;

endpackage
