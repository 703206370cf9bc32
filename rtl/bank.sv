// Packer bank

module bank
  import packer_pkg::*;
(
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,
  input  logic                        lane0_valid,
  input  logic [LINE_BITS-1:0]        lane0_line,
  input  logic [1:0]                  lane0_mask,
  input  logic [WORD_BITS-1:0]        lane0_data,
  output logic                        lane0_credit,
  input  logic                        lane1_valid,
  input  logic [LINE_BITS-1:0]        lane1_line,
  input  logic [1:0]                  lane1_mask,
  input  logic [WORD_BITS-1:0]        lane1_data,
  output logic                        lane1_credit,
  input  logic                        lane2_valid,
  input  logic [LINE_BITS-1:0]        lane2_line,
  input  logic [1:0]                  lane2_mask,
  input  logic [WORD_BITS-1:0]        lane2_data,
  output logic                        lane2_credit,
  input  logic                        lane3_valid,
  input  logic [LINE_BITS-1:0]        lane3_line,
  input  logic [1:0]                  lane3_mask,
  input  logic [WORD_BITS-1:0]        lane3_data,
  output logic                        lane3_credit,
  input  logic                        open_valid,
  input  logic [LINE_BITS-1:0]        open_line,
  input  logic [1:0]                  open_mask,
  input  logic                        read_valid,
  input  logic [LINE_BITS-1:0]        read_line,
  output logic [WINDOW-1:0]           done_window,
  output logic                        word_valid,
  output logic [WORD_BITS-1:0]        word_data,
  input  logic                        ring_in_valid,
  input  logic [RING_BITS-1:0]        ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_BITS-1:0]        ring_out_data,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  logic core_rst_n;
  logic ring_node_rst_n;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][LINE_BITS-1:0] lane_line;
  logic [LANES-1:0][1:0] lane_mask;
  logic [LANES-1:0][WORD_BITS-1:0] lane_data;
  logic [LANES-1:0] lane_credit;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][LANE_BITS-1:0] head_entry;
  logic [LANES-1:0] queue_full;
  logic [LANES-1:0] grant;
  logic [1:0] winner;
  logic [LINE_BITS-1:0] lookup_open_line;
  logic [LINE_BITS-1:0] lookup_expected_line;
  logic [LINE_BITS-1:0] lookup_written_line;
  logic lookup_open;
  logic [1:0] lookup_expected;
  logic [1:0] lookup_written;
  logic read_pin_valid;
  logic [LINE_BITS-1:0] read_pin_line;
  logic write_valid;
  logic [LINE_BITS-1:0] write_line;
  logic [1:0] write_mask;
  logic memory_write;
  logic [LINE_BITS-1:0] memory_address;
  logic [WORD_BITS-1:0] memory_write_data;
  logic [WORD_BITS-1:0] memory_write_mask;
  logic [WORD_BITS-1:0] memory_read_data;
  logic [1:0] blocked_mask;
  logic element_drop;
  logic write_drop;
  logic capture_open;
  logic [1:0] capture_written;
  logic [LINES-1:0] done;
  logic [LINE_BITS-1:0] head;
  logic [31:0] drops;
  logic [31:0] full_cycles;
  logic [31:0] drops_ring;
  logic [31:0] full_cycles_ring;
  logic [1:0] clear_pending;
  logic clear_taken;
  logic [1:0] clear_request;
  logic clear_strobe;

  // Register the resets at the pins
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_node_rst_n <= ring_rst_n;
  end

  // Gather the lanes
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_line = {lane3_line, lane2_line, lane1_line, lane0_line};
  assign lane_mask = {lane3_mask, lane2_mask, lane1_mask, lane0_mask};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign {lane3_credit, lane2_credit, lane1_credit, lane0_credit} = lane_credit;

  // Queue each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : queue
    bank_lane_queue u_queue (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .lane_valid(lane_valid[lane]),
      .lane_line(lane_line[lane]),
      .lane_mask(lane_mask[lane]),
      .lane_data(lane_data[lane]),
      .pop(grant[lane]),
      .head_valid(head_valid[lane]),
      .head_entry(head_entry[lane]),
      .full(queue_full[lane]),
      .lane_credit(lane_credit[lane])
    );
  end

  // Pick one queue head per cycle
  bank_arbiter u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(head_valid),
    .grant(grant),
    .winner(winner)
  );

  // Check and write the element
  bank_write_path u_write_path (
    .clk(clk),
    .rst_n(core_rst_n),
    .grant(grant),
    .winner(winner),
    .head_entry(head_entry),
    .lookup_open_line(lookup_open_line),
    .lookup_expected_line(lookup_expected_line),
    .lookup_written_line(lookup_written_line),
    .lookup_open(lookup_open),
    .lookup_expected(lookup_expected),
    .lookup_written(lookup_written),
    .read_valid(read_pin_valid),
    .read_line(read_pin_line),
    .write_valid(write_valid),
    .write_line(write_line),
    .write_mask(write_mask),
    .memory_write(memory_write),
    .memory_address(memory_address),
    .memory_data(memory_write_data),
    .memory_mask(memory_write_mask),
    .blocked_mask(blocked_mask),
    .element_drop(element_drop),
    .write_drop(write_drop)
  );

  // Track the line states
  bank_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(core_rst_n),
    .open_valid(open_valid),
    .open_line(open_line),
    .open_mask(open_mask),
    .clear_valid(read_pin_valid),
    .clear_line(read_pin_line),
    .write_valid(write_valid),
    .write_line(write_line),
    .write_mask(write_mask),
    .lookup_open_line(lookup_open_line),
    .lookup_expected_line(lookup_expected_line),
    .lookup_written_line(lookup_written_line),
    .lookup_open(lookup_open),
    .lookup_expected(lookup_expected),
    .lookup_written(lookup_written),
    .capture_line(read_pin_line),
    .capture_open(capture_open),
    .capture_written(capture_written),
    .done(done)
  );

  // Store the words
  line_memory u_memory (
    .clk(clk),
    .write_enable(memory_write),
    .write_address(memory_address),
    .write_data(memory_write_data),
    .write_mask(memory_write_mask),
    .read_enable(read_pin_valid),
    .read_address(read_pin_line),
    .read_data(memory_read_data)
  );

  // Read the word and move the head
  bank_read_path u_read_path (
    .clk(clk),
    .rst_n(core_rst_n),
    .read_valid(read_valid),
    .read_line(read_line),
    .pin_valid(read_pin_valid),
    .pin_line(read_pin_line),
    .capture_open(capture_open),
    .capture_written(capture_written),
    .blocked_mask(blocked_mask),
    .memory_data(memory_read_data),
    .head(head),
    .word_valid(word_valid),
    .word_data(word_data)
  );

  // Report the lines done from the head on
  bank_done_window u_done_window (
    .clk(clk),
    .rst_n(core_rst_n),
    .done(done),
    .head(head),
    .done_window(done_window)
  );

  // Count drops and full cycles
  bank_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .element_drop(element_drop),
    .write_drop(write_drop),
    .queue_full(queue_full != '0),
    .clear_drops(clear_strobe && clear_request[0]),
    .clear_full_cycles(clear_strobe && clear_request[1]),
    .drops(drops),
    .full_cycles(full_cycles)
  );

  // Exchange counters and clears with the ring
  /* verilator lint_off PINCONNECTEMPTY */
  ring_bridge #(
    .DOWN_BITS(2),
    .UP_BITS(64)
  ) u_bridge (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_node_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .down_data(clear_pending),
    .up_data_ring({full_cycles_ring, drops_ring}),
    .up_strobe(clear_taken),
    .up_data({full_cycles, drops}),
    .down_data_core(clear_request),
    .down_strobe(clear_strobe),
    .configured()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Serve the ring
  bank_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_node_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .drops(drops_ring),
    .full_cycles(full_cycles_ring),
    .clear_taken(clear_taken),
    .clear_pending(clear_pending)
  );

  // Leave the scan chains to scan insertion
  assign scan_out = '0;

endmodule
