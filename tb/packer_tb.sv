// Packer testbench

module packer_tb;
  import packer_pkg::*;
  import packer_tb_pkg::*;

  // Run selection
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned watchdog_cycles = 200000;

  // Bridge settling time
  localparam int SETTLE_NS = 150;

  // Reset grace periods. The readies and egress_valid are low from the third
  // cycle after the one in which rst_n falls, after two synchronizer edges and
  // the edge that resets the flops.
  localparam int RESET_GRACE = 3;
  localparam int STALL_GRACE = 8;

  // Readies stay low at least this long after a core reset, because the configuration fetch
  // crosses to the ring clock and back
  localparam int READY_HOLD = 10;

  // Clocks
  real period_ns = 0.8888;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    // verilator lint_off ZERODLY
    forever #(period_ns / 2.0) clk = ~clk;
    // verilator lint_on ZERODLY
  end

  // Ring clock at an odd offset
  localparam realtime RING_PERIOD_NS = 5.0;

  initial begin
    #1.317;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ingress_valid [LANES] = '{default: 1'b0};
  logic ingress_ready [LANES];
  logic [SECTOR_BITS-1:0] ingress_data [LANES] = '{default: '0};
  logic [TAG_BITS-1:0] ingress_tag [LANES] = '{default: '0};
  logic open_valid = 1'b0;
  logic open_ready;
  logic [LINE_BITS-1:0] open_line = '0;
  logic [HALVES-1:0] open_mask = '0;
  logic release_valid;
  logic [LINE_BITS-1:0] release_line;
  logic egress_valid;
  logic [LINE_BITS-1:0] egress_line;
  logic [FLIT_BITS-1:0] egress_data;
  logic egress_credit;
  logic ring_in_valid;
  logic [RING_BITS-1:0] ring_in_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  packer dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .ingress0_valid(ingress_valid[0]),
    .ingress0_ready(ingress_ready[0]),
    .ingress0_data(ingress_data[0]),
    .ingress0_tag(ingress_tag[0]),
    .ingress1_valid(ingress_valid[1]),
    .ingress1_ready(ingress_ready[1]),
    .ingress1_data(ingress_data[1]),
    .ingress1_tag(ingress_tag[1]),
    .ingress2_valid(ingress_valid[2]),
    .ingress2_ready(ingress_ready[2]),
    .ingress2_data(ingress_data[2]),
    .ingress2_tag(ingress_tag[2]),
    .ingress3_valid(ingress_valid[3]),
    .ingress3_ready(ingress_ready[3]),
    .ingress3_data(ingress_data[3]),
    .ingress3_tag(ingress_tag[3]),
    .open_valid(open_valid),
    .open_ready(open_ready),
    .open_line(open_line),
    .open_mask(open_mask),
    .release_valid(release_valid),
    .release_line(release_line),
    .egress_valid(egress_valid),
    .egress_line(egress_line),
    .egress_data(egress_data),
    .egress_credit(egress_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Ring master and egress receiver
  ring_master ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  egress_receiver receiver (
    .clk(clk),
    .rst_n(rst_n),
    .egress_valid(egress_valid),
    .egress_credit(egress_credit)
  );

  // Cycle count, time of the last rising edge and reset state
  int unsigned cycle = 0;
  realtime rise_time = 0;
  realtime clk_period = 0;
  bit core_in_reset = 1'b0;
  int unsigned reset_fall_cycle = 0;
  int unsigned reset_rise_cycle = 0;

  // Channel controllers
  element_t lane_queue [LANES][$];
  gather_t gather_requests [$];
  bit ingress_taken [LANES] = '{default: 1'b0};
  int bubble_percent = 0;
  int unsigned epoch = 0;
  int unsigned old_pending = 0;
  int unsigned last_old_cycle = 0;

  // Issuer
  open_t open_queue [$];
  bit open_taken = 1'b0;
  bit issuer_hold = 1'b0;
  int unsigned open_handshakes = 0;
  logic [LINE_BITS-1:0] issuer_line = '0;
  int unsigned queued_open_index = 0;

  // Generated traffic
  bit auto_open = 1'b0;
  bit auto_gather = 1'b0;
  int unsigned auto_opens_left = 0;
  logic [HALVES-1:0] auto_mask = '1;
  mapping_t mapping = MAP_RANDOM;

  // Line model
  bit line_open [LINES] = '{default: 1'b0};
  logic [HALVES-1:0] line_expected [LINES] = '{default: '0};
  logic [HALVES-1:0] line_written [LINES] = '{default: '0};
  logic [FLIT_BITS-1:0] line_data [LINES] = '{default: '0};
  int late_half [LINES] = '{default: -1};
  int unsigned line_flits [LINES] = '{default: 0};
  int unsigned line_flit_cycle [LINES] = '{default: 0};
  int unsigned line_open_cycle [LINES] = '{default: 0};
  int unsigned line_last_element [LINES] = '{default: 0};
  int unsigned reopen_due [LINES] = '{default: 0};
  logic [LINE_BITS-1:0] expect_lines [$];
  logic [LINE_BITS-1:0] next_slot = '0;
  int in_use = 0;
  bit check_reopen = 1'b0;
  bit check_release_wait = 1'b0;

  // Counter model
  int unsigned count_elements = 0;
  int unsigned count_flits = 0;
  int unsigned count_opens = 0;
  int unsigned count_ingress_drops = 0;
  int unsigned count_open_drops = 0;
  int unsigned count_timeouts = 0;
  int unsigned stall_low = 0;
  int unsigned stall_high = 0;
  int unsigned bank_drops [BANKS] = '{default: 0};
  logic [3:0] error_flags = '0;

  // Observations
  int unsigned flits_seen = 0;
  int unsigned last_flit_cycle = 0;
  int unsigned last_open_cycle = 0;
  int unsigned handshakes_total = 0;
  int unsigned handshakes [LANES] = '{default: 0};
  int unsigned last_handshake_cycle [LANES] = '{default: 0};
  bit log_handshakes = 1'b0;
  int unsigned handshake_log [LANES][$];
  int unsigned flit_log [$];
  bit log_flits = 1'b0;
  int unsigned late_cycle = 0;
  logic [31:0] late_seen = '0;

  // Ring registers and loaded limits
  bit ring_enable = 1'b1;
  int ring_lane_limit = QUEUE_DEPTH;
  int ring_egress_limit = EGRESS_CREDITS_DEFAULT;
  int ring_timeout = TIMEOUT_DEFAULT;
  int loaded_lane_limit = QUEUE_DEPTH;
  int loaded_egress_limit = EGRESS_CREDITS_DEFAULT;

  // Ring batches
  int batch_node [$];
  logic [RING_ADDR_BITS-1:0] batch_address [$];
  logic [31:0] batch_data [$];

  // Reference model

  // Clear what a core reset clears
  function automatic void model_reset();
    element_t kept [$];
    for (int line = 0; line < LINES; line++) begin
      line_open[line] = 1'b0;
      late_half[line] = -1;
      reopen_due[line] = 0;
    end
    expect_lines.delete();
    next_slot = '0;
    in_use = 0;
    count_elements = 0;
    count_flits = 0;
    count_opens = 0;
    count_ingress_drops = 0;
    count_open_drops = 0;
    count_timeouts = 0;
    stall_low = 0;
    stall_high = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_drops[bank] = 0;
    end
    error_flags = '0;

    // Keep gathers already issued, since the controllers return them after the reset
    expand_gathers();
    old_pending = 0;
    for (int port = 0; port < LANES; port++) begin
      kept.delete();
      foreach (lane_queue[port][i]) begin
        if (lane_queue[port][i].epoch < epoch || lane_queue[port][i].open_index == UNGATED ||
            lane_queue[port][i].open_index < open_handshakes) begin
          kept.push_back(lane_queue[port][i]);
        end
      end
      lane_queue[port] = kept;
      old_pending = old_pending + kept.size();
    end
    epoch = epoch + 1;
    open_handshakes = 0;
    queued_open_index = 0;
    open_queue.delete();
    issuer_line = '0;
    auto_opens_left = 0;
  endfunction

  // Accept or drop an open
  function automatic void model_open(logic [LINE_BITS-1:0] line, logic [HALVES-1:0] mask);
    if (line != next_slot) begin
      count_open_drops = count_open_drops + 1;
      error_flags[2] = 1'b1;
      return;
    end
    if (in_use >= LINES) begin
      bench_fail($sformatf("open of line %0d accepted with all %0d lines in use, cycle %0d", line, LINES, cycle));
    end
    if (reopen_due[line] != 0) begin
      if (cycle > reopen_due[line]) begin
        bench_fail($sformatf("line %0d reopened at cycle %0d, freed at cycle %0d", line, cycle,
                             reopen_due[line] - 1));
      end
      reopen_due[line] = 0;
    end
    line_open[line] = 1'b1;
    line_expected[line] = mask;
    line_written[line] = '0;
    line_data[line] = '0;
    line_open_cycle[line] = cycle;
    line_last_element[line] = 0;
    expect_lines.push_back(line);
    in_use = in_use + 1;
    count_opens = count_opens + 1;
    next_slot = next_slot + 1;
  endfunction

  // Check and write an element
  function automatic void model_element(element_t element);
    logic [LINE_BITS-1:0] line;
    logic wide;
    int offset;
    int half;
    int bank;
    logic [1:0] lane_mask;
    logic [1:0] expected;
    logic [1:0] written;
    line = element.tag[15:8];
    wide = element.tag[7];
    offset = int'(element.tag[6:4]);
    half = int'(element.tag[3:0]);
    bank = half / 2;

    // Ingress checks
    if (wide && (offset[0] || half[0])) begin
      count_ingress_drops = count_ingress_drops + 1;
      error_flags[0] = 1'b1;
      return;
    end
    if (!line_open[line]) begin
      count_ingress_drops = count_ingress_drops + 1;
      error_flags[1] = 1'b1;
      return;
    end
    count_elements = count_elements + 1;

    // Scoreboard check
    lane_mask = wide ? 2'b11 : (half[0] ? 2'b10 : 2'b01);
    expected = line_expected[line][2*bank+:2];
    written = line_written[line][2*bank+:2];
    if ((lane_mask & ~expected) != 2'b00 || (lane_mask & written) != 2'b00) begin
      bank_drops[bank] = bank_drops[bank] + 1;
      return;
    end
    line_written[line][2*bank+:2] = written | lane_mask;
    line_last_element[line] = cycle;
    if (wide) begin
      line_data[line][64*bank+:64] = element.value;
    end else begin
      line_data[line][32*half+:32] = element.value[31:0];
    end
  endfunction

  // Check a flit
  function automatic void model_flit();
    logic [LINE_BITS-1:0] line;
    logic [FLIT_BITS-1:0] expected;
    logic [FLIT_BITS-1:0] seen;
    if (expect_lines.size() == 0) begin
      bench_fail($sformatf("flit of line %0d with no line open, cycle %0d", egress_line, cycle));
    end
    line = expect_lines.pop_front();
    if (egress_line != line) begin
      bench_fail($sformatf("flit of line %0d where line %0d was next, cycle %0d", egress_line, line, cycle));
    end
    expected = line_data[line];
    seen = egress_data;
    if (late_half[line] >= 0) begin
      late_seen = seen[32*late_half[line]+:32];
      seen[32*late_half[line]+:32] = '0;
      late_half[line] = -1;
    end
    for (int half = 0; half < HALVES; half++) begin
      if (seen[32*half+:32] !== expected[32*half+:32]) begin
        bench_fail($sformatf("flit of line %0d, cycle %0d: half %0d is %h, expected %h (written %h of %h)", line,
                             cycle, half, seen[32*half+:32], expected[32*half+:32], line_written[line],
                             line_expected[line]));
      end
    end

    // Check that a line waits for its last element
    if (check_release_wait) begin
      if (line_written[line] != line_expected[line]) begin
        bench_fail($sformatf("flit of line %0d at cycle %0d with halves %h written of %h expected", line, cycle,
                             line_written[line], line_expected[line]));
      end
      if (cycle < line_last_element[line] + INGRESS_TO_WRITE + WRITE_TO_FLIT) begin
        bench_fail($sformatf("flit of line %0d at cycle %0d, only %0d cycles after its last element at %0d", line,
                             cycle, cycle - line_last_element[line], line_last_element[line]));
      end
    end
    if (line_written[line] != line_expected[line]) begin
      count_timeouts = count_timeouts + 1;
      error_flags[3] = 1'b1;
    end
    if (check_reopen && ((open_queue.size() > 0 && open_queue[0].line == line) ||
                         (open_queue.size() > 1 && open_queue[1].line == line))) begin
      reopen_due[line] = cycle + 1;
    end
    line_open[line] = 1'b0;
    line_flits[line] = line_flits[line] + 1;
    line_flit_cycle[line] = cycle;
    in_use = in_use - 1;
    count_flits = count_flits + 1;
  endfunction

  // Request a gather
  function automatic void gather_line(logic [LINE_BITS-1:0] line, logic [HALVES-1:0] mask, mapping_t map,
                                      int unsigned open_index);
    gather_t gather;
    gather.line = line;
    gather.mask = mask;
    gather.map = int'(map);
    gather.open_index = open_index;
    gather_requests.push_back(gather);
  endfunction

  // Split waiting gathers
  function automatic void expand_gathers();
    gather_t gather;
    while (gather_requests.size() > 0) begin
      gather = gather_requests.pop_front();
      split_gather(gather.line, gather.mask, mapping_t'(gather.map), gather.open_index);
    end
  endfunction

  // Split one gather
  function automatic void split_gather(logic [LINE_BITS-1:0] line, logic [HALVES-1:0] mask, mapping_t map,
                                       int unsigned open_index);
    element_t elements [$];
    element_t element;
    int port;
    logic [63:0] value;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (mask[2*bank+:2] == 2'b11 && (map != MAP_MIXED || $urandom_range(3) != 0)) begin
        value = {$urandom, $urandom};
        elements.push_back(new_element(line, 1'b1, 2 * $urandom_range(3), 2 * bank, value, open_index, 0));
      end else begin
        for (int part = 0; part < 2; part++) begin
          if (mask[2*bank+part]) begin
            value = {32'h0, $urandom};
            elements.push_back(new_element(line, 1'b0, $urandom_range(7), 2 * bank + part, value, open_index, 0));
          end
        end
      end
    end
    if (map != MAP_SPREAD) begin
      elements.shuffle();
    end
    foreach (elements[i]) begin
      case (map)
        MAP_SPREAD: port = int'(elements[i].tag[3:1]) % LANES;
        MAP_RANDOM: port = $urandom_range(LANES - 1);
        default: port = $urandom_range(LANES - 1);
      endcase
      lane_queue[port].push_back(elements[i]);
    end
  endfunction

  // Make one element
  function automatic element_t new_element(logic [LINE_BITS-1:0] line, bit wide, int offset, int half,
                                           logic [63:0] value, int unsigned open_index, int unsigned not_before);
    element_t element;
    element.value = wide ? value : {32'h0, value[31:0]};
    element.tag = make_tag(line, wide, offset, half);
    element.late = 1'b0;
    element.epoch = epoch;
    element.open_index = open_index;
    element.not_before = not_before;
    return element;
  endfunction

  // Queue an element on a port
  function automatic void queue_element(int port, logic [LINE_BITS-1:0] line, bit wide, int offset, int half,
                                        logic [63:0] value, int unsigned open_index, int unsigned not_before);
    lane_queue[port].push_back(new_element(line, wide, offset, half, value, open_index, not_before));
  endfunction

  // Queue the next open
  function automatic logic [LINE_BITS-1:0] queue_open(logic [HALVES-1:0] mask, int unsigned not_before);
    open_t item;
    item.line = issuer_line;
    item.mask = mask;
    item.not_before = not_before;
    open_queue.push_back(item);
    queued_open_index = open_handshakes + open_queue.size() - 1;
    issuer_line = issuer_line + 1;
    return item.line;
  endfunction

  // Queue an open of any line
  function automatic void queue_open_at(logic [LINE_BITS-1:0] line, logic [HALVES-1:0] mask,
                                        int unsigned not_before);
    open_t item;
    item.line = line;
    item.mask = mask;
    item.not_before = not_before;
    open_queue.push_back(item);
    queued_open_index = open_handshakes + open_queue.size() - 1;
  endfunction

  // Queue an open and its gather
  function automatic logic [LINE_BITS-1:0] queue_line(logic [HALVES-1:0] mask, mapping_t map);
    logic [LINE_BITS-1:0] line;
    line = queue_open(mask, 0);
    gather_line(line, mask, map, queued_open_index);
    return line;
  endfunction

  // Sample the ports at the rising edge

  always @(posedge clk) begin
    bit stalled;
    element_t element;
    cycle = cycle + 1;
    clk_period = $realtime - rise_time;
    rise_time = $realtime;

    // Lose handshakes taken while entering reset
    if (!rst_n) begin
      if (open_valid && open_ready) begin
        open_taken = 1'b1;
        if (open_queue.size() > 0) begin
          void'(open_queue.pop_front());
        end
      end
      for (int port = 0; port < LANES; port++) begin
        if (ingress_valid[port] && ingress_ready[port]) begin
          ingress_taken[port] = 1'b1;
          element = lane_queue[port].pop_front();
          if (core_in_reset && old_pending > 0) begin
            old_pending = old_pending - 1;
            last_old_cycle = cycle;
          end
        end
      end
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_fall_cycle = cycle;
        model_reset();
      end
      if (cycle - reset_fall_cycle >= RESET_GRACE) begin
        stalled = 1'b0;
        for (int port = 0; port < LANES; port++) begin
          stalled = stalled | ingress_ready[port];
        end
        if (stalled || open_ready || egress_valid || release_valid) begin
          bench_fail($sformatf("core reset: ready %b, open_ready %b, egress_valid %b, release_valid %b, cycle %0d",
                               stalled, open_ready, egress_valid, release_valid, cycle));
        end
      end
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        reset_rise_cycle = cycle;
      end

      // Check readies after reset
      if (cycle - reset_rise_cycle < READY_HOLD) begin
        stalled = 1'b0;
        for (int port = 0; port < LANES; port++) begin
          stalled = stalled | ingress_ready[port];
        end
        if (stalled || open_ready) begin
          bench_fail($sformatf("ready %0d cycles after the core reset, cycle %0d", cycle - reset_rise_cycle, cycle));
        end
      end

      // Flit and release
      if (egress_valid !== release_valid || (egress_valid && egress_line !== release_line)) begin
        bench_fail($sformatf("egress_valid %b line %0d against release_valid %b line %0d, cycle %0d", egress_valid,
                             egress_line, release_valid, release_line, cycle));
      end
      if (egress_valid) begin
        model_flit();
        flits_seen = flits_seen + 1;
        last_flit_cycle = cycle;
        if (log_flits) begin
          flit_log.push_back(cycle);
        end
      end

      // Open
      if (open_valid && open_ready) begin
        open_t item;
        item = open_queue.pop_front();
        if (item.line != open_line) begin
          bench_fail("issuer presented an open that is not its next");
        end
        open_taken = 1'b1;
        open_handshakes = open_handshakes + 1;
        last_open_cycle = cycle;
        model_open(open_line, open_mask);
        if (auto_gather) begin
          gather_line(open_line, open_mask, mapping, open_handshakes - 1);
        end
      end

      // Elements
      for (int port = 0; port < LANES; port++) begin
        if (ingress_valid[port] && ingress_ready[port]) begin
          element = lane_queue[port].pop_front();
          if (element.tag != ingress_tag[port]) begin
            bench_fail("channel controller presented an element that is not its next");
          end
          ingress_taken[port] = 1'b1;
          if (element.epoch < epoch) begin
            old_pending = old_pending - 1;
            last_old_cycle = cycle;
          end
          handshakes_total = handshakes_total + 1;
          handshakes[port] = handshakes[port] + 1;
          last_handshake_cycle[port] = cycle;
          if (log_handshakes) begin
            handshake_log[port].push_back(cycle);
          end
          if (element.late) begin
            late_cycle = cycle;
          end else begin
            model_element(element);
          end
        end
      end

      // Stall cycles
      stalled = 1'b0;
      for (int port = 0; port < LANES; port++) begin
        stalled = stalled | (ingress_valid[port] & ~ingress_ready[port]);
      end
      if (stalled) begin
        stall_high = stall_high + 1;
        if (cycle - reset_rise_cycle >= STALL_GRACE) begin
          stall_low = stall_low + 1;
        end
      end
    end
  end

  // Drive the inputs at the falling edge

  always @(negedge clk) begin
    int unsigned next_cycle;
    int unsigned opens_next;
    element_t element;
    next_cycle = cycle + 1;

    // Issuer
    if (open_taken || !open_valid || !rst_n) begin
      open_valid = 1'b0;
      if (auto_open && open_queue.size() == 0 && auto_opens_left > 0) begin
        void'(queue_open(auto_mask == '0 ? HALVES'($urandom) : auto_mask, 0));
        auto_opens_left = auto_opens_left - 1;
      end
      if (rst_n && !issuer_hold && old_pending == 0 && next_cycle >= last_old_cycle + 2 &&
          open_queue.size() > 0 && open_queue[0].not_before <= next_cycle) begin
        open_valid = 1'b1;
        open_line = open_queue[0].line;
        open_mask = open_queue[0].mask;
      end
    end
    open_taken = 1'b0;

    // Channel controllers, no element before its open
    expand_gathers();
    opens_next = open_handshakes + ((open_valid && open_ready && rst_n) ? 1 : 0);
    for (int port = 0; port < LANES; port++) begin
      if (ingress_taken[port] || !ingress_valid[port]) begin
        ingress_valid[port] = 1'b0;
        if (lane_queue[port].size() > 0) begin
          element = lane_queue[port][0];
          if (element.not_before <= next_cycle &&
              (element.epoch < epoch || element.open_index == UNGATED || element.open_index < opens_next) &&
              (bubble_percent == 0 || $urandom_range(99) >= bubble_percent)) begin
            ingress_valid[port] = 1'b1;
            ingress_data[port] = place_element(random_sector(), element.tag[7], int'(element.tag[6:4]), element.value);
            ingress_tag[port] = element.tag;
          end
        end
      end
      ingress_taken[port] = 1'b0;
    end
  end

  // Common steps

  // Wait for falling edges
  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  // Number of the first clk cycle whose rising edge comes after time t
  function automatic int unsigned cycle_after(realtime t);
    int unsigned edges;
    edges = 0;
    while (rise_time + edges * clk_period <= t) begin
      edges++;
    end
    return cycle + edges;
  endfunction

  // Wait for the bridge
  task automatic settle();
    #(SETTLE_NS);
    @(negedge clk);
  endtask

  // Idle test
  function automatic bit quiet();
    for (int port = 0; port < LANES; port++) begin
      if (lane_queue[port].size() > 0 || ingress_valid[port]) begin
        return 1'b0;
      end
    end
    return open_queue.size() == 0 && !open_valid && expect_lines.size() == 0 && receiver.held == 0 &&
           gather_requests.size() == 0 &&
           !egress_credit && auto_opens_left == 0;
  endfunction

  // Wait for idle
  task automatic wait_quiet_body(string where, int limit);
    int unsigned start;
    start = cycle;
    while (!quiet()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: not idle after %0d cycles (queues %0d %0d %0d %0d, opens %0d, lines %0d, held %0d)",
                             where, limit, lane_queue[0].size(), lane_queue[1].size(), lane_queue[2].size(),
                             lane_queue[3].size(), open_queue.size(), expect_lines.size(), receiver.held));
      end
    end
    step(8);
  endtask

  // Wait for readies
  task automatic wait_ready(string where, int limit);
    int unsigned start;
    start = cycle;
    while (!(open_ready && ingress_ready[0] && ingress_ready[1] && ingress_ready[2] && ingress_ready[3])) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: readies low after %0d cycles", where, limit));
      end
    end
  endtask

  // Check readies stay low
  task automatic expect_not_ready(string where, int count);
    repeat (count) begin
      @(negedge clk);
      if (open_ready || ingress_ready[0] || ingress_ready[1] || ingress_ready[2] || ingress_ready[3]) begin
        bench_fail($sformatf("%s: ready high at cycle %0d", where, cycle));
      end
    end
  endtask

  // Wait for the flit of a line
  task automatic wait_flit(logic [LINE_BITS-1:0] line, int unsigned count, int limit);
    int unsigned start;
    start = cycle;
    while (line_flits[line] < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("no flit of line %0d after %0d cycles", line, limit));
      end
    end
  endtask

  // Apply a core reset
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Apply a ring reset
  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_defaults();
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Ring register defaults
  function automatic void ring_defaults();
    ring_enable = 1'b1;
    ring_lane_limit = QUEUE_DEPTH;
    ring_egress_limit = EGRESS_CREDITS_DEFAULT;
    ring_timeout = TIMEOUT_DEFAULT;
  endfunction

  // Ring access

  // Check one answer
  function automatic logic [31:0] check_answer(logic [RING_BITS-1:0] request, logic [RING_BITS-1:0] response);
    logic [RING_BITS-1:0] expected;
    int hop;
    hop = int'(request[RING_HOP_MSB:RING_HOP_LSB]);
    expected = request;
    if (!request[RING_TAKEN_BIT]) begin
      if (hop < RING_NODES) begin
        expected[RING_TAKEN_BIT] = 1'b1;
        expected[RING_HOP_MSB:RING_HOP_LSB] = '0;
      end else begin
        expected[RING_HOP_MSB:RING_HOP_LSB] = RING_HOP_BITS'(hop - RING_NODES);
      end
    end
    if (!request[RING_WRITE_BIT] && !request[RING_TAKEN_BIT] && hop < RING_NODES) begin
      expected[31:0] = response[31:0];
    end
    if (response !== expected) begin
      bench_fail($sformatf("ring: frame %h answered %h, expected %h", request, response, expected));
    end
    return response[31:0];
  endfunction

  // Send a batch of frames
  task automatic ring_batch_body(bit write, logic [31:0] data);
    logic [RING_BITS-1:0] request;
    logic [RING_BITS-1:0] response;
    int count;
    count = batch_node.size();
    batch_data.delete();
    if (ring.answered() != 0) begin
      bench_fail("ring: answers left over");
    end
    foreach (batch_node[i]) begin
      ring.send(ring_frame(write, batch_node[i], batch_address[i], data));
    end
    ring.wait_answers(count);
    for (int i = 0; i < count; i++) begin
      ring.take(request, response);
      batch_data.push_back(check_answer(request, response));
    end
    batch_node.delete();
    batch_address.delete();
  endtask

  // Read one register
  task automatic ring_read(int node, logic [RING_ADDR_BITS-1:0] address, output logic [31:0] data);
    batch_node.push_back(node);
    batch_address.push_back(address);
    ring_batch(1'b0, '0);
    data = batch_data[0];
  endtask

  // Write one register
  task automatic ring_write(int node, logic [RING_ADDR_BITS-1:0] address, logic [31:0] data);
    batch_node.push_back(node);
    batch_address.push_back(address);
    ring_batch(1'b1, data);
    ring_model_write(node, address, data);
  endtask

  // Model a ring write
  function automatic void ring_model_write(int node, logic [RING_ADDR_BITS-1:0] address, logic [31:0] data);
    if (node == 0) begin
      case (address)
        REG_MODE: begin
          ring_enable = data[0];
          if (data[1]) begin
            clear_top_counters();
          end
        end
        REG_LANE_CREDITS: ring_lane_limit = data[3:0] == 0 ? 1 : (int'(data[3:0]) > QUEUE_DEPTH ? QUEUE_DEPTH : int'(data[3:0]));
        REG_EGRESS_CREDITS: ring_egress_limit = data[5:0] == 0 ? 1 : int'(data[5:0]);
        REG_TIMEOUT: ring_timeout = int'(data[15:0]);
        default: ;
      endcase
    end else if (node < RING_NODES && address == REG_BANK_DROPS) begin
      bank_drops[node <= 4 ? node - 1 : 12 - node] = 0;
    end
  endfunction

  // Model a counter clear
  function automatic void clear_top_counters();
    count_elements = 0;
    count_flits = 0;
    count_opens = 0;
    count_ingress_drops = 0;
    count_open_drops = 0;
    count_timeouts = 0;
    stall_low = 0;
    stall_high = 0;
    error_flags = '0;
  endfunction

  // Check the configuration
  task automatic check_config_body(string where);
    batch_node = '{0, 0, 0, 0};
    batch_address = '{REG_MODE, REG_LANE_CREDITS, REG_EGRESS_CREDITS, REG_TIMEOUT};
    ring_batch_body(1'b0, '0);
    if (batch_data[0] != {31'b0, ring_enable} || batch_data[1] != ring_lane_limit ||
        batch_data[2] != ring_egress_limit || batch_data[3] != ring_timeout) begin
      bench_fail($sformatf("%s: configuration reads %0h %0d %0d %0d, expected %0h %0d %0d %0d", where, batch_data[0],
                           batch_data[1], batch_data[2], batch_data[3], ring_enable, ring_lane_limit,
                           ring_egress_limit, ring_timeout));
    end
  endtask

  // Check every counter at idle
  task automatic check_counters_body(string where);
    logic [31:0] expected [$];
    string names [$];
    wait_quiet_body(where, 20000);
    settle();
    batch_node = '{0, 0, 0, 0, 0, 0, 0, 0};
    batch_address = '{REG_ELEMENTS, REG_FLITS, REG_OPENS, REG_INGRESS_DROPS, REG_OPEN_DROPS, REG_TIMEOUTS,
                      REG_STALL_CYCLES, REG_ERRORS};
    names = '{"ELEMENTS", "FLITS", "OPENS", "INGRESS_DROPS", "OPEN_DROPS", "TIMEOUTS", "STALL_CYCLES", "ERRORS"};
    expected = '{count_elements, count_flits, count_opens, count_ingress_drops, count_open_drops, count_timeouts,
                 stall_low, {28'b0, error_flags}};
    for (int bank = 0; bank < BANKS; bank++) begin
      batch_node.push_back(bank_node(bank));
      batch_address.push_back(REG_BANK_DROPS);
      names.push_back($sformatf("bank %0d DROPS", bank));
      expected.push_back(bank_drops[bank]);
      batch_node.push_back(bank_node(bank));
      batch_address.push_back(REG_BANK_FULL_CYCLES);
      names.push_back($sformatf("bank %0d FULL_CYCLES", bank));
      expected.push_back(0);
    end
    ring_batch_body(1'b0, '0);
    foreach (expected[i]) begin
      if (names[i] == "STALL_CYCLES") begin
        if (batch_data[i] < stall_low || batch_data[i] > stall_high) begin
          bench_fail($sformatf("%s: STALL_CYCLES reads %0d, expected %0d to %0d", where, batch_data[i], stall_low,
                               stall_high));
        end
      end else if (batch_data[i] != expected[i]) begin
        bench_fail($sformatf("%s: %s reads %0d, expected %0d", where, names[i], batch_data[i], expected[i]));
      end
    end
    if (bench_failed) begin
      return;
    end
    $display("[%0d] %s: counters match (elements %0d, flits %0d, opens %0d, ingress drops %0d, open drops %0d, timeouts %0d, errors %b)",
             cycle, where, count_elements, count_flits, count_opens, count_ingress_drops, count_open_drops,
             count_timeouts, error_flags);
  endtask

  // Set a register, service side
  task automatic set_register_body(logic [RING_ADDR_BITS-1:0] address, logic [31:0] data);
    batch_node.push_back(0);
    batch_address.push_back(address);
    ring_batch_body(1'b1, data);
    ring_model_write(0, address, data);
    settle();
  endtask

  // Set a register
  task automatic set_register(logic [RING_ADDR_BITS-1:0] address, logic [31:0] data);
    ring_write(0, address, data);
    settle();
  endtask

  // Load limits by an enable toggle
  task automatic load_limits_body(string where);
    wait_quiet_body(where, 20000);
    set_register_body(REG_MODE, 32'h0);
    expect_not_ready(where, 20);
    set_register_body(REG_MODE, 32'h1);
    wait_ready(where, 2000);
    loaded_lane_limit = ring_lane_limit;
    loaded_egress_limit = ring_egress_limit;
    receiver.buffers = loaded_egress_limit;
  endtask

  // Credit checks

  // Check the egress limit with every flit held
  task automatic check_egress_limit_body(string where, int limit);
    int unsigned first;
    wait_quiet_body(where, 20000);
    receiver.hold = 1'b1;
    receiver.buffers = limit;
    first = receiver.received;
    for (int i = 0; i < limit + 2; i++) begin
      void'(queue_line(16'h0003 << (2 * (i % BANKS)), MAP_RANDOM));
    end
    for (int wait_cycles = 0; receiver.received - first < limit; wait_cycles++) begin
      step(1);
      if (wait_cycles > 2000) begin
        bench_fail($sformatf("%s: %0d of %0d flits with the receiver holding", where, receiver.received - first,
                             limit));
      end
    end
    step(40);
    if (receiver.received - first != limit || expect_lines.size() != 2) begin
      bench_fail($sformatf("%s: %0d flits left against a limit of %0d", where, receiver.received - first, limit));
    end
    receiver.hold = 1'b0;
    wait_quiet_body(where, 20000);
    receiver.buffers = loaded_egress_limit;
    $display("[%0d] %s: egress credit limit %0d holds", cycle, where, limit);
  endtask

  // Check the lane limit from the rate of each port
  task automatic check_lane_limit_body(string where, int limit, int first_bank);
    int expected;
    int span;
    int bank;
    wait_quiet_body(where, 20000);
    for (int i = 0; i < 48; i++) begin
      for (int port = 0; port < LANES; port++) begin
        void'(queue_open(16'h0003 << (2 * ((first_bank + 2 * port) % BANKS)), 0));
      end
    end
    while (open_queue.size() > 0 || open_valid) begin
      step(1);
    end
    for (int i = 0; i < 48; i++) begin
      for (int port = 0; port < LANES; port++) begin
        bank = (first_bank + 2 * port) % BANKS;
        queue_element(port, LINE_BITS'(int'(issuer_line) - 192 + LANES * i + port), 1'b1, 2 * (i % 4), 2 * bank,
                      {$urandom, $urandom}, UNGATED, 0);
      end
    end
    for (int port = 0; port < LANES; port++) begin
      handshake_log[port].delete();
    end
    log_handshakes = 1'b1;
    wait_quiet_body(where, 20000);
    log_handshakes = 1'b0;
    expected = limit >= CREDIT_ROUND_TRIP ? 36 : (36 * CREDIT_ROUND_TRIP + limit / 2) / limit;
    for (int port = 0; port < LANES; port++) begin
      span = int'(handshake_log[port][47] - handshake_log[port][11]);
      if (span < expected - 2 || span > expected + 2) begin
        bench_fail($sformatf("%s: 36 elements from port %0d to bank %0d took %0d cycles, expected %0d for %0d credits",
                             where, port, (first_bank + 2 * port) % BANKS, span, expected, limit));
      end
    end
    $display("[%0d] %s: lane credit limit %0d holds on every port", cycle, where, limit);
  endtask

  // Bridge probe

  // Ring cycle and time of the last capture found
  int unsigned capture_cycle = 0;
  realtime capture_time = 0;
  localparam int PROBE_FRAMES = 10;

  // Find a ring cycle in which the bridge takes the configuration and the
  // snapshot, from back-to-back reads of OPENS. The answer changes in the
  // cycle that ends with the capture, so OPENS must rise in every round.
  task automatic find_capture_body(string where);
    logic [RING_BITS-1:0] request;
    logic [RING_BITS-1:0] response;
    int unsigned taken [PROBE_FRAMES];
    realtime taken_time [PROBE_FRAMES];
    logic [31:0] value [PROBE_FRAMES];
    int changes;
    if (ring.busy() > 0 || ring.answered() > 0) begin
      bench_fail($sformatf("%s: ring busy before the bridge probe", where));
    end
    for (int i = 0; i < PROBE_FRAMES; i++) begin
      ring.send(ring_frame(1'b0, 0, REG_OPENS, 32'h0));
    end
    ring.wait_answers(PROBE_FRAMES);
    for (int i = 0; i < PROBE_FRAMES; i++) begin
      ring.take_timed(request, response, taken[i], taken_time[i]);
      value[i] = check_answer(request, response);
    end

    // Find the changes, one round apart
    changes = 0;
    for (int i = 1; i < PROBE_FRAMES; i++) begin
      if (taken[i] != taken[i-1] + 1) begin
        bench_fail($sformatf("%s: probe frames taken at ring cycles %0d and %0d", where, taken[i-1], taken[i]));
      end
      if (value[i] != value[i-1]) begin
        if (changes == 0) begin
          capture_cycle = taken[i];
          capture_time = taken_time[i];
        end else if ((taken[i] - capture_cycle) % BRIDGE_ROUND != 0) begin
          bench_fail($sformatf("%s: snapshot changed at ring cycles %0d and %0d, not %0d apart", where, capture_cycle,
                               taken[i], BRIDGE_ROUND));
        end
        changes++;
      end
    end
    if (changes == 0) begin
      bench_fail($sformatf("%s: OPENS read %0d in %0d ring cycles, with no bridge round seen", where, value[0],
                           PROBE_FRAMES));
    end
  endtask

  // Service process

  // Run the long checks in one process, so that Verilator expands each of them once and not at
  // every call
  typedef enum int {
    DO_NOTHING,
    DO_QUIET,
    DO_COUNTERS,
    DO_CONFIG,
    DO_BATCH,
    DO_EGRESS_LIMIT,
    DO_LANE_LIMIT,
    DO_LOAD,
    DO_CAPTURE
  } service_t;

  service_t service_request = DO_NOTHING;
  string service_where = "";
  int service_value = 0;
  int service_bank = 0;
  bit service_write = 1'b0;
  logic [31:0] service_data = '0;

  initial begin
    forever begin
      @(negedge clk);
      case (service_request)
        DO_QUIET: wait_quiet_body(service_where, service_value);
        DO_COUNTERS: check_counters_body(service_where);
        DO_CONFIG: check_config_body(service_where);
        DO_BATCH: ring_batch_body(service_write, service_data);
        DO_EGRESS_LIMIT: check_egress_limit_body(service_where, service_value);
        DO_LANE_LIMIT: check_lane_limit_body(service_where, service_value, service_bank);
        DO_LOAD: load_limits_body(service_where);
        DO_CAPTURE: find_capture_body(service_where);
        default: ;
      endcase
      service_request = DO_NOTHING;
    end
  end

  // Call the service process
  task automatic call_service(service_t request, string where);
    service_where = where;
    service_request = request;
    do begin
      @(negedge clk);
    end while (service_request != DO_NOTHING);
  endtask

  task automatic wait_quiet(string where, int limit);
    service_value = limit;
    call_service(DO_QUIET, where);
  endtask

  task automatic check_counters(string where);
    call_service(DO_COUNTERS, where);
  endtask

  task automatic check_config(string where);
    call_service(DO_CONFIG, where);
  endtask

  task automatic ring_batch(bit write, logic [31:0] data);
    service_write = write;
    service_data = data;
    call_service(DO_BATCH, "");
  endtask

  task automatic check_egress_limit(string where, int limit);
    service_value = limit;
    call_service(DO_EGRESS_LIMIT, where);
  endtask

  task automatic check_lane_limit(string where, int limit, int first_bank);
    service_value = limit;
    service_bank = first_bank;
    call_service(DO_LANE_LIMIT, where);
  endtask

  task automatic load_limits(string where);
    call_service(DO_LOAD, where);
  endtask

  task automatic find_capture(string where);
    call_service(DO_CAPTURE, where);
  endtask

  // Start of every run

  task automatic power_up();
    int unsigned start;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_ready("power up", 3000);
    $display("[%0d] out of reset", cycle);
  endtask

  // Release both resets from time 0 after the given numbers of cycles
  task automatic power_up_minimum(int core_cycles, int ring_cycles);
    if (cycle != 0) begin
      bench_fail("power up: resets already released");
    end
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (ring_cycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  `include "packer_tb_tests.svh"

  // Run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "elements": test_elements();
      "errors": test_errors();
      "timeout": test_timeout();
      "full": test_full();
      "credits": test_credits();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "random": test_random();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    repeat (10) @(posedge clk);
    repeat (watchdog_cycles) @(posedge clk);
    bench_fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
  end

endmodule
