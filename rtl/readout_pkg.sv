// Shared sizes and encodings of the readout engine
package readout_pkg;

  // Sort window depth, set from the first placed cell count (12 to 20)
  localparam int SORT_DEPTH = 17;

  // Channels and memory ports
  localparam int CHANNELS = 4;
  localparam int ADDR_W = 32;
  localparam int ID_W = 5;
  localparam int LEN_W = 8;
  localparam int MEM_DATA_W = 128;

  // Read IDs: data reads use 0 to 15, descriptor fetch uses 16
  localparam int READ_SLOTS = 16;
  localparam logic [ID_W-1:0] DESC_ID = 5'd16;

  // Descriptor fields (128-bit word as read from the index)
  localparam int TS_W = 64;
  localparam int SEG_LEN_W = 17;
  localparam int DESC_TS_LSB = 0;
  localparam int DESC_ADDR_LSB = 64;
  localparam int DESC_LEN_LSB = 96;
  localparam int DESC_CHANNEL_LSB = 120;
  localparam int INDEX_COUNT_W = 24;
  localparam int DESC_FIFO_DEPTH = 256;
  localparam int DESC_BURST_BEATS = 16;

  // Segment length limits in bytes
  localparam int SEG_LEN_MIN = 64;
  localparam int SEG_LEN_MAX = 65536;

  // Reads and return buffer
  localparam int LINE_BYTES = 32;
  localparam int LINE_W = 256;
  localparam int RB_LINES = 256;
  localparam int RB_LINE_IDX_W = 8;
  localparam int MAX_BURST_LINES = 16;
  localparam int PAGE_BYTES = 2048;

  // DRAM address map: column [10:0], bank [14:11], row [31:15]
  localparam int BANK_LSB = 11;
  localparam int BANK_W = 4;
  localparam int ROW_LSB = 15;
  localparam int ROW_W = 17;

  // Skid thresholds: ready is lowered while this many entries are still free
  localparam int R_SKID_DEPTH = 8;
  localparam int R_SKID_RESERVE = 4;
  localparam int AR_STAGE_DEPTH = 4;
  localparam int AR_STAGE_RESERVE = 3;
  localparam int DMA_STAGE_DEPTH = 8;
  localparam int DMA_STAGE_RESERVE = 4;

  // Edges from a credit leaving the formatter's flop to its line
  // reaching the formatter's input flop: top spine 1, slice input flop 1,
  // SRAM read 1, slice output flop 1, top spine 1, formatter input flop 1
  localparam int CREDIT_LATENCY = 6;

  // Formatter staging FIFO
  localparam int STAGING_BEATS = 128;
  localparam int LANES = 4;

  // Output header word (one 8-byte lane ahead of each segment)
  localparam int HDR_LEN_LSB = 0;
  localparam int HDR_CHANNEL_LSB = 17;
  localparam int HDR_PREV_ERROR_BIT = 19;
  localparam int HDR_FULL_TS_BIT = 20;
  localparam int HDR_FIRST_BIT = 21;
  localparam int HDR_DELTA_LSB = 32;
  localparam int HDR_DELTA_W = 32;

  // Reset pipe depth ahead of the registered reset tree
  localparam int RESET_PIPE = 2;

endpackage
