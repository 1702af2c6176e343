// Mridangam-CTB package

package ctb_pkg;

  // sizing
  localparam int SOURCES = 64;
  localparam int SOURCE_BITS = 6;
  localparam int PORTS = 4;
  localparam int SLOTS = 4;
  localparam int CHANNELS = 4;
  localparam int BEATS = 8;

  // widths
  localparam int BEAT_BITS = 256;
  localparam int BLOCK_BITS = 512;
  localparam int COLUMN_BITS = 128;
  localparam int FRAME_BITS = 32;
  localparam int GROUP_BITS = 16;
  localparam int COUNT_BITS = 7;
  localparam int TIMEOUT_BITS = 11;
  localparam int USER_BITS = 42;

  // header fields
  localparam logic [31:0] MAGIC = 32'h4354_4231;
  localparam int MAGIC_LSB = 0;
  localparam int SOURCE_LSB = 32;
  localparam int GROUP_LSB = 40;
  localparam int FRAME_LSB = 64;

  // verdicts
  typedef enum logic [1:0] {
    VERDICT_ACCEPT    = 2'd0,
    VERDICT_LATE      = 2'd1,
    VERDICT_EARLY     = 2'd2,
    VERDICT_DUPLICATE = 2'd3
  } verdict_t;

  // slot states
  typedef enum logic [1:0] {
    SLOT_FREE     = 2'd0,
    SLOT_FILLING  = 2'd1,
    SLOT_CLOSING  = 2'd2,
    SLOT_DRAINING = 2'd3
  } slot_state_t;

  // register reset values
  localparam logic [COUNT_BITS-1:0] SOURCE_COUNT_RESET = 7'd64;
  localparam logic [TIMEOUT_BITS-1:0] TIMEOUT_RESET = 11'd600;
  localparam int SOURCE_COUNT_MIN = 48;

  // frame buffer
  localparam int COLUMNS = 4;
  localparam int LANES = 2;
  localparam int WORD_ADDRESS_BITS = 8;

  // frame tracker
  localparam int OUTSTANDING = 2;
  localparam int LATE_WINDOW = 15;

  // read return: command register, SRAM, column output register
  localparam int READ_LATENCY = 3;
  localparam int OUTPUT_FIFO_DEPTH = READ_LATENCY + 1;
  localparam int FIFO_POINTER_BITS = 2;
  localparam int FIFO_COUNT_BITS = 3;

  // register port
  localparam int REG_ADDRESS_BITS = 12;
  localparam int REG_DATA_BITS = 32;
  localparam int STAT_ADDRESS_BITS = 8;
  localparam logic [REG_DATA_BITS-1:0] BLOCK_ID = 32'h4354_4231;

  // statistics read: address copy beside the partition, then five port cycles
  localparam int STAT_LATENCY = 6;

  // register addresses
  localparam logic [REG_ADDRESS_BITS-1:0] ADDR_ID = 12'h000;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDR_CONTROL = 12'h001;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDR_SOURCE_COUNT = 12'h002;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDR_CHANNEL_GROUP = 12'h003;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDR_TIMEOUT_CYCLES = 12'h004;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDR_STATUS = 12'h005;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDR_BASE_FRAME = 12'h006;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDR_FRAMES_COMPLETE = 12'h007;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDR_FRAMES_TIMEOUT = 12'h008;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDR_BLOCKS_MISSING = 12'h009;
  localparam logic [REG_ADDRESS_BITS-1:0] ADDR_FRAMES_DRAINED = 12'h00A;

  // xe_tuser fields
  localparam int USER_MISSING = 0;
  localparam int USER_FIRST = 1;
  localparam int USER_CHANNEL_LSB = 2;
  localparam int USER_SOURCE_LSB = 4;
  localparam int USER_FRAME_LSB = 10;

endpackage
