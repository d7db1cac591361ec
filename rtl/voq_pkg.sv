// VOQ scheduler package

package voq_pkg;

  // sizing
  localparam int CHOKE_POINTS = 14;
  localparam int CHOKE_BITS = 4;

  // block pool
  localparam int BLOCKS = 1024;
  localparam int BLOCK_BITS = 10;
  localparam int BLOCK_BYTES = 256;
  localparam int COUNT_BITS = 11;

  // queues
  localparam int QUEUES = 256;
  localparam int HOP_BITS = 8;

  // frames
  localparam int LENGTH_BITS = 14;
  localparam int MIN_LENGTH = 64;
  localparam int MAX_LENGTH = 9216;
  localparam int FRAME_BLOCK_BITS = 6;
  localparam int MAX_FRAME_BLOCKS = 36;

  // meters
  localparam int RATE_BITS = 16;
  localparam int FRACTION_BITS = 11;
  localparam int BUCKET_BITS = 28;
  localparam int BUCKET_CAP = 2 * MAX_LENGTH;
  localparam int BUCKET_FLOOR = -5 * MAX_LENGTH;

  // deficit round robin
  localparam int QUANTUM_BITS = 16;
  localparam int DEFICIT_BITS = 18;

  // port words
  localparam int DESC_BITS = 64;
  localparam int EGRESS_BITS = 48;
  localparam int CHOKE_WORD_BITS = 32;
  localparam int SCAN_CHAINS = 8;

endpackage
