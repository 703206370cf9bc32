// Packer package

package packer_pkg;

  // Sizing
  localparam int QUEUE_DEPTH = 7;
  localparam int QUEUE_PTR_BITS = $clog2(QUEUE_DEPTH);
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  // Line and bank geometry
  localparam int LINES = 256;
  localparam int LINE_BITS = 8;
  localparam int BANKS = 8;
  localparam int LANES = 4;
  localparam int HALVES = 16;
  localparam int WORD_BITS = 64;
  localparam int FLIT_BITS = BANKS * WORD_BITS;
  localparam int SECTOR_BITS = 256;
  localparam int TAG_BITS = 16;
  localparam int WINDOW = 8;

  // Lane broadcast: line, mask and data; valid is per bank
  localparam int LANE_BITS = LINE_BITS + 2 + WORD_BITS;

  // Register ring frame
  localparam int RING_BITS = 44;
  localparam int RING_ADDR_BITS = 6;
  localparam int RING_HOP_BITS = 4;
  localparam int RING_WRITE_BIT = 43;
  localparam int RING_TAKEN_BIT = 42;
  localparam int RING_HOP_MSB = 41;
  localparam int RING_HOP_LSB = 38;
  localparam int RING_ADDR_MSB = 37;
  localparam int RING_ADDR_LSB = 32;

  // Ring node numbers of the banks (ring order 0 to 3, then 7 to 4)
  localparam int RING_NODES = 9;

  // Top node register addresses
  localparam logic [RING_ADDR_BITS-1:0] REG_MODE = 6'h00;
  localparam logic [RING_ADDR_BITS-1:0] REG_LANE_CREDITS = 6'h01;
  localparam logic [RING_ADDR_BITS-1:0] REG_EGRESS_CREDITS = 6'h02;
  localparam logic [RING_ADDR_BITS-1:0] REG_TIMEOUT = 6'h03;
  localparam logic [RING_ADDR_BITS-1:0] REG_ERRORS = 6'h04;
  localparam logic [RING_ADDR_BITS-1:0] REG_ELEMENTS = 6'h10;
  localparam logic [RING_ADDR_BITS-1:0] REG_FLITS = 6'h11;
  localparam logic [RING_ADDR_BITS-1:0] REG_OPENS = 6'h12;
  localparam logic [RING_ADDR_BITS-1:0] REG_INGRESS_DROPS = 6'h13;
  localparam logic [RING_ADDR_BITS-1:0] REG_OPEN_DROPS = 6'h14;
  localparam logic [RING_ADDR_BITS-1:0] REG_TIMEOUTS = 6'h15;
  localparam logic [RING_ADDR_BITS-1:0] REG_STALL_CYCLES = 6'h16;

  // Bank node register addresses
  localparam logic [RING_ADDR_BITS-1:0] REG_BANK_DROPS = 6'h00;
  localparam logic [RING_ADDR_BITS-1:0] REG_BANK_FULL_CYCLES = 6'h01;

  // Configuration defaults and limits
  localparam int EGRESS_CREDIT_BITS = 6;
  localparam int EGRESS_CREDITS_DEFAULT = 32;
  localparam int TIMEOUT_BITS = 16;
  localparam int TIMEOUT_DEFAULT = 65535;

  // Reset distribution stages from the top synchronizer to the bank pin register
  localparam int RESET_STAGES = 2;

  // Pipeline stage counts (see the interface specification)
  localparam int INGRESS_TO_WRITE = 5;
  localparam int WRITE_TO_FLIT = 9;
  localparam int READ_TO_WINDOW = 5;
  localparam int READ_TO_WORD = 3;
  localparam int CREDIT_ROUND_TRIP = 6;

  // Scan chains
  localparam int BANK_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 5;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + BANKS * BANK_SCAN_CHAINS;

  // Top status snapshot: error flags in [3:0], then the 32-bit counters in register order
  localparam int TOP_ERROR_FLAGS = 4;
  localparam int TOP_COUNTERS = 7;
  localparam int TOP_STATUS_BITS = TOP_ERROR_FLAGS + 32 * TOP_COUNTERS;

  // Top configuration sent to the core: enable, clear, lane and egress credit limits, timeout
  localparam int TOP_CONFIG_BITS = 2 + CREDIT_BITS + EGRESS_CREDIT_BITS + TIMEOUT_BITS;

endpackage
