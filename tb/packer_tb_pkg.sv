// Packer testbench types and helpers

package packer_tb_pkg;
  import packer_pkg::*;

  // Element waiting in a channel controller
  typedef struct packed {
    logic [63:0] value;
    logic [TAG_BITS-1:0] tag;
    logic late;
    int unsigned epoch;
    int unsigned open_index;
    int unsigned not_before;
  } element_t;

  // Open waiting in the issuer
  typedef struct packed {
    logic [LINE_BITS-1:0] line;
    logic [HALVES-1:0] mask;
    int unsigned not_before;
  } open_t;

  // Release pipeline positions from the latency table of the interface
  // specification: decision, read register, three bank stages, flit
  localparam int DECISION_TO_FLIT = READ_TO_WORD + 2;
  localparam int WRITE_TO_DECISION = WRITE_TO_FLIT - DECISION_TO_FLIT;

  // Cycle after the open handshake from which the release decision sees the
  // line open, from the line open table
  localparam int OPEN_TO_DECISION = 3;

  // Core cycles for two bridge rounds (six ring_clk cycles each) and a margin,
  // the longest a ring write takes to reach the core
  localparam int BRIDGE_SETTLE = 100;

  // Bridge round in ring_clk cycles, and the clk edges that one round spans
  localparam int BRIDGE_ROUND = 6;
  localparam int BRIDGE_CLK_CYCLES = 34;

  // Minimum reset lengths at the pins, from the Resets section of the
  // interface specification
  localparam int CORE_RESET_MIN = 11;
  localparam int RING_RESET_MIN = 5;

  // Open index of an ungated element
  localparam int unsigned UNGATED = 32'hffff_ffff;

  // Gather waiting to be split
  typedef struct packed {
    logic [LINE_BITS-1:0] line;
    logic [HALVES-1:0] mask;
    int map;
    int unsigned open_index;
  } gather_t;

  // Port assignment of gathers
  typedef enum int {
    MAP_SPREAD,
    MAP_RANDOM,
    MAP_MIXED
  } mapping_t;

  // Stop the run with a reason
  bit bench_failed = 1'b0;

  function automatic void bench_fail(string reason);
    if (!bench_failed) begin
      $display("BENCH FAIL %s", reason);
    end
    bench_failed = 1'b1;
    $finish;
  endfunction

  // Build a ring frame
  function automatic logic [RING_BITS-1:0] ring_frame(bit write, int hop, logic [RING_ADDR_BITS-1:0] address,
                                                      logic [31:0] data);
    logic [RING_BITS-1:0] frame;
    frame = '0;
    frame[RING_WRITE_BIT] = write;
    frame[RING_HOP_MSB:RING_HOP_LSB] = hop[RING_HOP_BITS-1:0];
    frame[RING_ADDR_MSB:RING_ADDR_LSB] = address;
    frame[31:0] = data;
    return frame;
  endfunction

  // Ring node of bank k
  function automatic int bank_node(int bank);
    return bank < 4 ? bank + 1 : 12 - bank;
  endfunction

  // Tag of an element
  function automatic logic [TAG_BITS-1:0] make_tag(logic [LINE_BITS-1:0] line, bit wide, int offset, int half);
    return {line, wide, offset[2:0], half[3:0]};
  endfunction

  // Random sector
  function automatic logic [SECTOR_BITS-1:0] random_sector();
    logic [SECTOR_BITS-1:0] sector;
    for (int i = 0; i < SECTOR_BITS / 32; i++) begin
      sector[32*i+:32] = $urandom;
    end
    return sector;
  endfunction

  // Place an element in a sector
  function automatic logic [SECTOR_BITS-1:0] place_element(logic [SECTOR_BITS-1:0] sector, bit wide, int offset,
                                                           logic [63:0] value);
    sector[32*offset+:32] = value[31:0];
    if (wide && offset < 7) begin
      sector[32*(offset+1)+:32] = value[63:32];
    end
    return sector;
  endfunction

endpackage
