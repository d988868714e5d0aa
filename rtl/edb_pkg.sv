// Shared sizes

package edb_pkg;

  // Staging entries per lane, accepted from 8 to 16
  localparam int STAGE_DEPTH = 12;

  localparam int LANES = 8;
  localparam int PORTS = 8;
  localparam int WORDS_PER_CELL = 8;
  localparam int FIFO_DEPTH = 128;
  localparam int CAL_SLOTS = 64;
  localparam int CREDITS = 16;

  localparam int WORD_BITS = 128;
  localparam int MAC_BITS = 136;
  localparam int ENTRY_BITS = 144;
  localparam int PAYLOAD_BITS = 135;
  localparam int CHECK_BITS = 9;

  // Staging entry, the payload and its injection flag
  localparam int STAGE_BITS = PAYLOAD_BITS + 1;

  localparam int FRAME_BITS = 48;
  localparam int RATE_BITS = 16;
  localparam int BURST_BITS = 12;
  localparam int FRACTION_BITS = 12;

  // Ring operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ_RESPONSE = 2'd2;
  localparam logic [1:0] OP_WRITE_RESPONSE = 2'd3;

  // Top-level counters and ring fields
  localparam int SLOT_BITS = 6;
  localparam int CREDIT_BITS = 5;
  localparam int LEVEL_BITS = BURST_BITS + 1 + FRACTION_BITS;
  localparam int ECC_COUNT_BITS = 16;
  localparam int MAP_BITS = 6;
  localparam int INJECT_BITS = 24;

endpackage
