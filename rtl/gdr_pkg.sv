// Gustine-DR package

package gdr_pkg;

  // chain size
  localparam int CHAIN_DEPTH = 40;

  // track word
  localparam int WORD_WIDTH = 64;
  localparam int LAYERS = 6;
  localparam int STUB_WIDTH = 5;
  localparam int CHI2_LSB = 30;
  localparam int CHI2_WIDTH = 4;

  // sectors and buffering
  localparam int SECTORS = 4;
  localparam int EVENT_WORDS = 128;
  localparam int BUFFER_ADDR_WIDTH = 8;
  localparam int END_QUEUE_ENTRIES = 4;
  localparam int DRAIN_FIFO_ENTRIES = 8;
  localparam int EVENT_NUMBER_WIDTH = 8;

  // registers
  localparam int AXI_ADDR_WIDTH = 8;
  localparam int AXI_DATA_WIDTH = 32;
  localparam logic [2:0] THRESHOLD_RESET = 3'd3;
  localparam logic [2:0] THRESHOLD_MIN = 3'd2;
  localparam logic [2:0] THRESHOLD_MAX = 3'd4;

  // scan
  localparam int SCAN_CHAINS = 8;
  localparam int CHAIN_SCAN_CHAINS = 2;

endpackage
