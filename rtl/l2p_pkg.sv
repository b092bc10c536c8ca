// Shared constants of the map-update engine.
package l2p_pkg;

  // REQUEST OPCODES
  localparam logic [3:0] OP_WRITE = 4'h0;
  localparam logic [3:0] OP_TRIM = 4'h1;
  localparam logic [3:0] OP_RELOCATE = 4'h2;
  localparam logic [3:0] OP_READ_ENTRY = 4'h3;
  localparam logic [3:0] OP_READ_COUNT = 4'h4;
  localparam logic [3:0] OP_READ_BUCKET = 4'h5;
  localparam logic [3:0] OP_CONFIG_READ = 4'h6;
  localparam logic [3:0] OP_CONFIG_WRITE = 4'h7;

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_COMPARE_FAILED = 2'd1;
  localparam logic [1:0] STATUS_PARITY_ERROR = 2'd2;
  localparam logic [1:0] STATUS_REJECTED = 2'd3;

  // INBOUND SEGMENT TYPES
  localparam logic [3:0] SEG_IN_MAP_FILL = 4'h1;
  localparam logic [3:0] SEG_IN_ENTRY_WRITEBACK_REQUEST = 4'h2;
  localparam logic [3:0] SEG_IN_LINE_RESERVE = 4'h3;
  localparam logic [3:0] SEG_IN_LINE_FILL = 4'h4;
  localparam logic [3:0] SEG_IN_LINE_FLUSH = 4'h5;
  localparam logic [3:0] SEG_IN_COUNT_LOAD = 4'h6;

  // OUTBOUND SEGMENT TYPES
  localparam logic [3:0] SEG_OUT_MISS_LOG = 4'h1;
  localparam logic [3:0] SEG_OUT_LINE_WRITEBACK = 4'h2;
  localparam logic [3:0] SEG_OUT_ENTRY_WRITEBACK = 4'h3;
  localparam logic [3:0] SEG_OUT_FREE_SUPERBLOCK = 4'h4;
  localparam logic [3:0] SEG_OUT_MAP_FILL_DONE = 4'h5;
  localparam logic [3:0] SEG_OUT_COUNT_LOAD_DONE = 4'h6;
  localparam logic [3:0] SEG_OUT_RESERVE_ACK = 4'h7;
  localparam logic [3:0] SEG_OUT_LINE_FILL_DONE = 4'h8;
  localparam logic [3:0] SEG_OUT_LINE_FILL_REFUSED = 4'h9;
  localparam logic [3:0] SEG_OUT_FLUSH_DONE = 4'hA;

  // CONFIGURATION REGISTERS
  localparam logic [7:0] REG_IDENTITY = 8'h00;
  localparam logic [7:0] REG_BUCKET_SHIFT = 8'h01;
  localparam logic [7:0] REG_BUCKET_POPULATION = 8'h02;
  localparam logic [23:0] IDENTITY_PREFIX = 24'h4C3250;
  localparam logic [3:0] IDENTITY_VERSION = 4'h1;
  localparam logic [4:0] RESET_BUCKET_SHIFT = 5'd17;

  // ADDRESSES
  localparam logic [31:0] UNMAPPED = 32'hFFFF_FFFF;

  // INTERNAL CREDITS
  localparam int COMMIT_CREDITS = 8;       // commits of one map bank in flight to the update path
  localparam int ENTRY_EVENT_CREDITS = 4;  // entry events in flight to seg_out
  localparam int SWEEP_CYCLES = 256;

  function automatic logic [1:0] entry_parity(input logic [31:0] address);
    entry_parity = {^address[31:16], ^address[15:0]};
  endfunction

endpackage
