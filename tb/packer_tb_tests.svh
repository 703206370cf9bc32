// Packer testbench runs

  // Shared steps of the runs

  // Run generated traffic
  task automatic run_traffic(string where, int lines, mapping_t map, logic [HALVES-1:0] mask);
    mapping = map;
    auto_mask = mask;
    auto_gather = 1'b1;
    auto_opens_left = lines;
    auto_open = 1'b1;
    wait_quiet(where, 40 * lines + 20000);
    auto_open = 1'b0;
    auto_gather = 1'b0;
  endtask

  // Start generated traffic
  task automatic start_traffic(int lines, mapping_t map, logic [HALVES-1:0] mask);
    mapping = map;
    auto_mask = mask;
    auto_gather = 1'b1;
    auto_opens_left = lines;
    auto_open = 1'b1;
  endtask

  // Finish generated traffic
  task automatic finish_traffic(string where);
    wait_quiet(where, 60000);
    auto_open = 1'b0;
    auto_gather = 1'b0;
  endtask

  // Wait for the opens
  task automatic wait_opens(string where);
    int unsigned start;
    start = cycle;
    while (open_queue.size() > 0 || open_valid) begin
      step(1);
      if (cycle - start > 5000) begin
        bench_fail($sformatf("%s: opens not taken", where));
      end
    end
  endtask

  // Wait for the elements
  task automatic wait_elements(string where);
    int unsigned start;
    start = cycle;
    while (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() +
           gather_requests.size() > 0) begin
      step(1);
      if (cycle - start > 20000) begin
        bench_fail($sformatf("%s: elements not taken", where));
      end
    end
  endtask

  // Core reset with a first-cycle transfer
  task automatic core_reset_start(int cycles, int credit_pulses);
    int port;
    logic [31:0] value;
    @(negedge clk);
    rst_n = 1'b0;
    auto_open = 1'b0;
    auto_gather = 1'b0;
    for (int i = 0; i < cycles - 1; i++) begin
      if (i == RESET_GRACE) begin
        receiver.extra_credits = credit_pulses;
      end
      @(negedge clk);
    end

    // Present line 0 from the first cycle
    port = -1;
    for (int i = 0; i < LANES; i++) begin
      if (lane_queue[i].size() == 0 && port < 0) begin
        port = i;
      end
    end
    if (port >= 0) begin
      value = $urandom;
      queue_element(port, 8'd0, 1'b0, 2, 0, {32'h0, value}, UNGATED, cycle + 2);
      void'(queue_open(16'h000F, cycle + 2));
      queue_element((port + 1) % LANES, 8'd0, 1'b0, 5, 0, {32'h0, value}, queued_open_index, 0);
      queue_element((port + 2) % LANES, 8'd0, 1'b0, 3, 1, {32'h0, $urandom}, queued_open_index, 0);
      queue_element((port + 3) % LANES, 8'd0, 1'b1, 6, 2, {$urandom, $urandom}, queued_open_index, 0);
    end
    @(negedge clk);
    rst_n = 1'b1;
    receiver.buffers = ring_egress_limit;
    loaded_egress_limit = ring_egress_limit;
    loaded_lane_limit = ring_lane_limit;
  endtask

  // Check the last ring answer
  task automatic ring_answers_check(string where, logic [RING_ADDR_BITS-1:0] address, logic [31:0] expected);
    logic [RING_BITS-1:0] request;
    logic [RING_BITS-1:0] response;
    logic [31:0] data;
    int unsigned start;
    start = cycle;
    while (ring.busy() > 0) begin
      step(1);
      if (cycle - start > 3000) begin
        bench_fail($sformatf("%s: ring frames not answered", where));
      end
    end
    step(2);
    if (ring.answered() == 0) begin
      bench_fail($sformatf("%s: no answer from the ring", where));
    end
    while (ring.answered() > 0) begin
      ring.take(request, response);
      data = check_answer(request, response);
    end
    if (request[RING_WRITE_BIT] || request[RING_ADDR_MSB:RING_ADDR_LSB] != address || data != expected) begin
      bench_fail($sformatf("%s: last frame %h answered %h, expected data %0d", where, request, response, expected));
    end
  endtask

  // Core reset with first-cycle accesses
  task automatic core_reset_access(string where, int cycles, int credit_pulses);
    core_reset_start(cycles, credit_pulses);
    ring.send(ring_frame(1'b0, 0, REG_EGRESS_CREDITS, 32'h0));
    ring_answers_check(where, REG_EGRESS_CREDITS, ring_egress_limit);
    wait_ready(where, 3000);
  endtask

  // Ring reset with a frame waiting
  task automatic ring_reset_start(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_defaults();
    ring.discard();
    repeat (cycles - 1) @(negedge ring_clk);
    ring.send(ring_frame(1'b0, 0, REG_EGRESS_CREDITS, 32'h0));
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Ring reset with first-cycle access
  task automatic ring_reset_access(string where, int cycles);
    ring_reset_start(cycles);
    ring_answers_check(where, REG_EGRESS_CREDITS, EGRESS_CREDITS_DEFAULT);
    if (ring.first_accept_cycle - ring.reset_rise_cycle < RESET_STAGES + 1) begin
      bench_fail($sformatf("%s: frame taken %0d ring cycles after the ring reset", where,
                           ring.first_accept_cycle - ring.reset_rise_cycle));
    end
  endtask

  // Queue opens of lines with no half expected, one every spacing cycles
  function automatic void queue_empty_opens(int count, int spacing);
    for (int i = 0; i < count; i++) begin
      void'(queue_open(16'h0000, cycle + spacing * i));
    end
  endfunction

  // Find a bridge capture while opens keep OPENS rising, then let them drain
  task automatic probe_bridge(string where);
    wait_quiet(where, 2000);
    queue_empty_opens(16, 8);
    step(12);
    find_capture(where);
    wait_quiet(where, 2000);
  endtask

  // First capture at least lead ring cycles ahead. Rounds stay six ring
  // cycles apart until the next reset.
  function automatic int unsigned next_capture(int lead);
    int unsigned target;
    target = capture_cycle;
    while (target < ring.ring_cycle + lead) begin
      target = target + BRIDGE_ROUND;
    end
    return target;
  endfunction

  // Time of the rising ring_clk edge that ends ring cycle number c
  function automatic realtime ring_edge_time(int unsigned c);
    return capture_time + real'(int'(c) - int'(capture_cycle)) * RING_PERIOD_NS;
  endfunction

  // Start a core reset that reaches the core's flops at the rising edge of cycle target
  task automatic core_reset_reaching(string where, int unsigned target, int cycles);
    if (cycle + 4 > target) begin
      bench_fail($sformatf("%s: core reset planned for cycle %0d at cycle %0d", where, target, cycle));
    end
    while (cycle + 4 < target) begin
      @(negedge clk);
    end
    core_reset_start(cycles, 0);
  endtask

  // Start a ring reset that reaches the top's ring registers at the rising
  // edge that ends ring cycle target
  task automatic ring_reset_reaching(string where, int unsigned target, int cycles);
    @(negedge ring_clk);
    if (ring.ring_cycle + 4 > target) begin
      bench_fail($sformatf("%s: ring reset planned for ring cycle %0d at ring cycle %0d", where, target,
                           ring.ring_cycle));
    end
    while (ring.ring_cycle + 4 < target) begin
      @(negedge ring_clk);
    end
    ring_reset_start(cycles);
  endtask

  // Check that the ring took no frame too early after its reset
  task automatic check_ring_first_access(string where);
    if (ring.first_accept_cycle - ring.reset_rise_cycle < RESET_STAGES + 1) begin
      bench_fail($sformatf("%s: frame taken %0d ring cycles after the ring reset", where,
                           ring.first_accept_cycle - ring.reset_rise_cycle));
    end
  endtask

  // Check the loaded limits
  task automatic check_loaded(string where);
    check_egress_limit(where, loaded_egress_limit);
    check_lane_limit(where, loaded_lane_limit, $urandom_range(BANKS - 1));
  endtask

  // Workload

  task automatic test_workload();
    int unsigned base_count;
    int unsigned base_cycle;
    int spread;
    int random_rate;
    int drain;
    int latency;
    int worst;
    logic [LINE_BITS-1:0] first;
    logic [LINE_BITS-1:0] line;
    element_t held;
    power_up();

    // Measure spread mapping
    $display("[%0d] spread mapping", cycle);
    start_traffic(1400, MAP_SPREAD, '1);
    step(300);
    base_count = handshakes_total;
    base_cycle = cycle;
    step(2000);
    spread = int'((handshakes_total - base_count) * 1000 / (cycle - base_cycle));
    finish_traffic("spread mapping");
    $display("[%0d] spread mapping: %0d elements per kcycle", cycle, spread);

    // Measure random mapping
    $display("[%0d] random mapping", cycle);
    start_traffic(1400, MAP_RANDOM, '1);
    step(300);
    base_count = handshakes_total;
    base_cycle = cycle;
    step(2000);
    random_rate = int'((handshakes_total - base_count) * 1000 / (cycle - base_cycle));
    finish_traffic("random mapping");
    $display("[%0d] random mapping: %0d elements per kcycle", cycle, random_rate);

    // Measure drain
    $display("[%0d] drain", cycle);
    first = queue_open('1, 0);
    gather_line(first, 16'h3FFF, MAP_RANDOM, queued_open_index);
    held = new_element(first, 1'b1, 4, 14, {$urandom, $urandom}, UNGATED, 0);
    for (int i = 1; i < 200; i++) begin
      void'(queue_line('1, MAP_RANDOM));
    end
    wait_opens("drain");
    wait_elements("drain");
    step(40);
    if (expect_lines.size() != 200) begin
      bench_fail($sformatf("drain: %0d lines open before the first completes", expect_lines.size()));
    end
    flit_log.delete();
    log_flits = 1'b1;
    lane_queue[0].push_back(held);
    wait_quiet("drain", 5000);
    log_flits = 1'b0;
    drain = int'(1000 * 200 / (flit_log[199] - flit_log[0] + 1));
    $display("[%0d] drain: %0d flits per kcycle", cycle, drain);

    // Release one line in every cycle while the lines are done. The flit
    // check has already found them in slot order.
    if (flit_log.size() != 200) begin
      bench_fail($sformatf("drain: %0d flits logged, expected 200", flit_log.size()));
    end
    for (int i = 1; i < 200; i++) begin
      if (flit_log[i] != flit_log[i-1] + 1) begin
        bench_fail($sformatf("drain: flit %0d at cycle %0d, %0d cycles after the one before", i, flit_log[i],
                             flit_log[i] - flit_log[i-1]));
      end
    end
    $display("[%0d] drain: 200 lines released in 200 consecutive cycles", cycle);

    // Measure write to flit
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      line = queue_open(16'h000F << (4 * (i % 4)), 0);
      queue_element((i + 1) % LANES, line, 1'b1, 0, 4 * (i % 4), {$urandom, $urandom}, queued_open_index, 0);
      if (i >= 4) begin
        queue_element((i + 2) % LANES, line, 1'b0, 7, 4 * (i % 4) + 3, {32'h0, $urandom}, queued_open_index, 0);
      end
      wait_opens("latency");
      wait_elements("latency");
      step(30);
      queue_element(i % LANES, line, i < 4, 2 * (i % 4), 4 * (i % 4) + 2, {$urandom, $urandom}, UNGATED, cycle + 3);
      wait_flit(line, line_flits[line] + 1, 200);
      latency = int'(line_flit_cycle[line] - last_handshake_cycle[i % LANES]) - INGRESS_TO_WRITE;
      $display("[%0d] line %0d: last element at %0d, flit at %0d", cycle, line, last_handshake_cycle[i % LANES],
               line_flit_cycle[line]);
      if (latency > worst) begin
        worst = latency;
      end
      wait_quiet("latency", 2000);
    end

    // Complete several lines in one cycle
    $display("[%0d] lines done in one cycle", cycle);
    lines_done_together('{5});
    lines_done_together('{7, 2});
    lines_done_together('{1, 6, 4});
    lines_done_together('{3, 4, 0, 7});
    lines_done_together('{6, 1, 7, 3, 0, 5, 2, 4});
    check_counters("lines done in one cycle");

    // Press all four lanes into one bank
    // The round-robin arbiter must pop every waiting queue within four
    // cycles, so no queue fills and FULL_CYCLES stays 0 (checked below).
    $display("[%0d] one bank from four lanes", cycle);
    for (int i = 0; i < 120; i++) begin
      void'(queue_line(16'h0003 << (2 * 5), MAP_RANDOM));
    end
    wait_opens("one bank");
    wait_elements("one bank");
    wait_quiet("one bank", 5000);

    $display("FIGURE spread_elements_per_kcycle %0d", spread);
    $display("FIGURE random_elements_per_kcycle %0d", random_rate);
    $display("FIGURE drain_flits_per_kcycle %0d", drain);
    $display("FIGURE write_to_flit_cycles %0d", worst);
    if (worst != WRITE_TO_FLIT) begin
      bench_fail($sformatf("write to flit took %0d cycles, the specification gives %0d", worst, WRITE_TO_FLIT));
    end
    check_counters("workload");
  endtask

  // Complete one line in each listed bank, with the last W2 of every line in
  // one cycle, and check each flit against the release latency rule.
  // Port 3 first writes the lower half of every word, which leaves queue 3 as
  // the last grant in each bank. The upper half then comes last in its bank.
  // Banks 0 to 3 take it alone from port b. Banks 4 to 7 take it behind one to
  // three duplicates of the lower half from lower-numbered queues in the same
  // cycle, so it passes W2 one to three cycles after its arrival.
  task automatic lines_done_together(int banks [$]);
    logic [LINE_BITS-1:0] lines [$];
    int unsigned write_cycle [$];
    int unsigned planned [LANES][$];
    int unsigned target;
    int unsigned arrival;
    int unsigned expected;
    int unsigned previous;
    int ahead;
    int first_port;
    int bank;
    string where;
    where = $sformatf("lines done in one cycle (%0d)", banks.size());
    wait_quiet(where, 2000);

    // Open the lines and write their lower halves
    foreach (banks[i]) begin
      lines.push_back(queue_open(16'h0003 << (2 * banks[i]), 0));
      queue_element(3, lines[i], 1'b0, i % 8, 2 * banks[i], {32'h0, $urandom}, queued_open_index, 0);
    end
    wait_opens(where);
    wait_elements(where);
    step(30);
    if (expect_lines.size() != banks.size()) begin
      bench_fail($sformatf("%s: %0d lines released before their upper halves", where,
                           banks.size() - expect_lines.size()));
    end

    // Plan the upper halves, earliest arrival first
    target = cycle + 20;
    for (int port = 0; port < LANES; port++) begin
      planned[port].delete();
      handshake_log[port].delete();
    end
    write_cycle.delete();
    foreach (banks[i]) begin
      write_cycle.push_back(0);
    end
    for (int lead = 3; lead >= 0; lead--) begin
      foreach (banks[i]) begin
        bank = banks[i];
        ahead = bank < 4 ? 0 : (bank < 6 ? 1 : bank - 4);
        first_port = bank < 4 ? bank : (bank == 5 ? 2 : 0);
        if (ahead == lead) begin
          arrival = target - INGRESS_TO_WRITE - ahead;
          for (int port = first_port; port < first_port + ahead; port++) begin
            queue_element(port, lines[i], 1'b0, (port + 5) % 8, 2 * bank, {32'h0, $urandom}, UNGATED, arrival);
            planned[port].push_back(arrival);
          end
          queue_element(first_port + ahead, lines[i], 1'b0, bank % 8, 2 * bank + 1, {32'h0, $urandom}, UNGATED,
                        arrival);
          planned[first_port + ahead].push_back(arrival);
          write_cycle[i] = arrival + INGRESS_TO_WRITE + ahead;
        end
      end
    end
    previous = last_flit_cycle;
    flit_log.delete();
    log_flits = 1'b1;
    log_handshakes = 1'b1;
    wait_quiet(where, 2000);
    log_flits = 1'b0;
    log_handshakes = 1'b0;

    // Check the plan and the flits
    for (int port = 0; port < LANES; port++) begin
      if (handshake_log[port] != planned[port]) begin
        bench_fail($sformatf("%s: port %0d took elements at %p, planned %p", where, port, handshake_log[port],
                             planned[port]));
      end
    end
    if (flit_log.size() != banks.size()) begin
      bench_fail($sformatf("%s: %0d flits, expected %0d", where, flit_log.size(), banks.size()));
    end
    foreach (lines[i]) begin
      expected = write_cycle[i] + WRITE_TO_FLIT;
      if (expected < previous + 1) begin
        expected = previous + 1;
      end
      $display("[%0d] %s: line %0d in bank %0d, last W2 at %0d, flit at %0d, expected %0d", cycle, where, lines[i],
               banks[i], write_cycle[i], line_flit_cycle[lines[i]], expected);
      if (line_flit_cycle[lines[i]] != expected) begin
        bench_fail($sformatf("%s: flit of line %0d at %0d, expected %0d from its last W2 at %0d", where, lines[i],
                             line_flit_cycle[lines[i]], expected, write_cycle[i]));
      end
      if (i > 0 && flit_log[i] != flit_log[i-1] + 1) begin
        bench_fail($sformatf("%s: flits at %0d and %0d, not in consecutive cycles", where, flit_log[i-1],
                             flit_log[i]));
      end
      previous = line_flit_cycle[lines[i]];
    end
  endtask

  // Elements

  // Arbiter order. One element on queue last sets the bank's last grant,
  // then after idle cycles all four queues ask for the same half at once.
  // The first queue after last is written and the other three are dropped.
  // A last of -1 leaves the grant that the core reset set.
  task automatic arbiter_round(int bank, int last);
    logic [LINE_BITS-1:0] line;
    logic [63:0] value [LANES];
    int unsigned start;
    int winner;
    element_t element;
    line = queue_open(16'h0003 << (2 * bank), 0);
    if (last >= 0) begin
      queue_element(last, line, 1'b0, 5, 2 * bank + 1, {32'h0, $urandom}, queued_open_index, 0);
      wait_elements("arbiter order");
    end else begin
      wait_opens("arbiter order");
    end
    step(20);

    // Ask from every queue in one cycle
    winner = last < 0 ? 0 : (last + 1) % LANES;
    start = cycle + 4;
    for (int port = 0; port < LANES; port++) begin
      value[port] = {32'h0, 8'hC0, 8'(bank), 8'(last + 1), 8'(port)};
      element = new_element(line, 1'b0, port, 2 * bank, value[port], UNGATED, start);
      element.late = port != winner;
      lane_queue[port].push_back(element);
    end
    wait_elements("arbiter order");
    for (int port = 0; port < LANES; port++) begin
      if (last_handshake_cycle[port] != start) begin
        bench_fail($sformatf("arbiter order: port %0d took its element at %0d, planned %0d", port,
                             last_handshake_cycle[port], start));
      end
    end
    if (last < 0) begin
      queue_element(winner, line, 1'b0, 6, 2 * bank + 1, {32'h0, $urandom}, UNGATED, 0);
    end
    count_elements = count_elements + LANES - 1;
    bank_drops[bank] = bank_drops[bank] + LANES - 1;
    wait_flit(line, line_flits[line] + 1, 500);
  endtask

  task automatic test_elements();
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] first;
    logic [HALVES-1:0] mask;
    int unsigned start;
    int port;
    power_up();

    // Grant in round-robin order after idle cycles
    $display("[%0d] arbiter order after idle cycles", cycle);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int last = -1; last < LANES; last++) begin
        arbiter_round(bank, last);
      end
    end
    check_counters("arbiter order after idle cycles");

    // Open every other line number once as the only line in flight, with the
    // lower half of its word late. A bank that shows the line done before its
    // open has arrived, or with that half missing, releases it early.
    $display("[%0d] every line waits for its last element", cycle);
    check_release_wait = 1'b1;
    while (issuer_line != 0) begin
      port = int'(issuer_line) % LANES;
      line = queue_open(16'h0003 << (2 * (issuer_line % BANKS)), 0);
      queue_element(port, line, 1'b0, 3, 2 * (line % BANKS) + 1, {32'h0, $urandom}, queued_open_index, 0);
      wait_opens("every line waits for its last element");
      queue_element((port + 1) % LANES, line, 1'b0, 6, 2 * (line % BANKS), {32'h0, $urandom}, UNGATED,
                    last_open_cycle + 8);
      wait_flit(line, line_flits[line] + 1, 200);
    end
    check_release_wait = 1'b0;
    check_counters("every line waits for its last element");

    // Place 4-byte elements
    $display("[%0d] 4-byte elements", cycle);
    for (int i = 0; i < 8; i++) begin
      line = queue_open('1, 0);
      for (int half = 0; half < HALVES; half++) begin
        queue_element((half + i) % LANES, line, 1'b0, (half + i) % 8, half, {32'h0, $urandom}, queued_open_index,
                      0);
      end
    end

    // Place 8-byte elements
    $display("[%0d] 8-byte elements", cycle);
    for (int i = 0; i < 4; i++) begin
      line = queue_open('1, 0);
      for (int bank = 0; bank < BANKS; bank++) begin
        queue_element((bank + i) % LANES, line, 1'b1, 2 * ((bank + i) % 4), 2 * bank, {$urandom, $urandom},
                      queued_open_index, 0);
      end
    end
    wait_quiet("element placement", 5000);
    check_counters("element placement");

    // Send partial masks
    $display("[%0d] partial masks", cycle);
    for (int i = 0; i < 48; i++) begin
      case (i % 6)
        0: mask = '0;
        1: mask = HALVES'(1) << (i % HALVES);
        2: mask = 16'h8001;
        default: mask = HALVES'($urandom);
      endcase
      void'(queue_line(mask, MAP_MIXED));
    end
    wait_quiet("partial masks", 10000);
    check_counters("partial masks");

    // Send elements next to their open
    $display("[%0d] elements next to their open", cycle);
    for (int i = 0; i < 8; i++) begin
      wait_quiet("open and element", 2000);
      start = cycle + 4;
      port = i % LANES;
      line = queue_open(16'h000F << (4 * (i % 4)), start);
      queue_element(port, line, 1'b1, 2 * (i % 4), 4 * (i % 4), {$urandom, $urandom}, UNGATED, start);
      queue_element((port + 1) % LANES, line, 1'b0, i % 8, 4 * (i % 4) + 2, {32'h0, $urandom}, UNGATED, start + 1);
      queue_element((port + 2) % LANES, line, 1'b0, (i + 3) % 8, 4 * (i % 4) + 3, {32'h0, $urandom}, UNGATED,
                    start + (i < 4 ? 0 : 1));
      wait_flit(line, line_flits[line] + 1, 200);
      if (line_open_cycle[line] != start || last_handshake_cycle[port] != start ||
          last_handshake_cycle[(port + 1) % LANES] != start + 1) begin
        bench_fail($sformatf("open at %0d and elements at %0d, %0d, planned %0d and %0d", line_open_cycle[line],
                             last_handshake_cycle[port], last_handshake_cycle[(port + 1) % LANES], start, start + 1));
      end
    end
    check_counters("elements next to their open");

    // Complete lines in each bank
    $display("[%0d] last element in each bank", cycle);
    for (int bank = 0; bank < BANKS; bank++) begin
      line = queue_open('1, 0);
      gather_line(line, ~(16'h0003 << (2 * bank)), MAP_MIXED, queued_open_index);
      wait_opens("last element in each bank");
      wait_elements("last element in each bank");
      step(40);
      if (expect_lines.size() != 1) begin
        bench_fail($sformatf("line %0d released without its bank %0d word", line, bank));
      end
      queue_element(bank % LANES, line, bank % 2 == 0, 2 * (bank % 4), 2 * bank + bank % 2, {$urandom, $urandom},
                    UNGATED, 0);
      if (bank % 2 == 1) begin
        queue_element((bank + 1) % LANES, line, 1'b0, 5, 2 * bank, {32'h0, $urandom}, UNGATED, 0);
      end
      wait_quiet("last element in each bank", 2000);
    end
    check_counters("last element in each bank");

    // Stop back-to-back releases at an incomplete line in each bank and window position
    $display("[%0d] incomplete line inside the window", cycle);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int hole = 1; hole <= READ_TO_WINDOW + 1; hole++) begin
        for (int i = 0; i < hole + 2; i++) begin
          line = queue_open('1, 0);
          case (i)
            0: gather_line(line, 16'h3FFF, MAP_RANDOM, queued_open_index);
            hole: gather_line(line, ~(16'h0001 << (2 * bank + hole % 2)), MAP_RANDOM, queued_open_index);
            default: gather_line(line, '1, MAP_RANDOM, queued_open_index);
          endcase
          if (i == 0) begin
            first = line;
          end
          if (i == hole) begin
            start = int'(line);
          end
        end
        wait_opens("incomplete line inside the window");
        wait_elements("incomplete line inside the window");
        step(20);
        queue_element(0, first, 1'b1, 6, 14, {$urandom, $urandom}, UNGATED, 0);
        step(40);
        if (expect_lines.size() != 2) begin
          bench_fail($sformatf("%0d lines released before line %0d, which lacks a half in bank %0d, expected %0d",
                               hole + 2 - expect_lines.size(), start, bank, hole));
        end
        queue_element(hole % LANES, LINE_BITS'(start), 1'b0, hole % 8, 2 * bank + hole % 2, {32'h0, $urandom},
                      UNGATED, 0);
        wait_quiet("incomplete line inside the window", 2000);
      end
    end
    check_counters("incomplete line inside the window");

    // Run mixed traffic
    $display("[%0d] mixed traffic", cycle);
    bubble_percent = 30;
    run_traffic("mixed traffic", 300, MAP_MIXED, '0);
    bubble_percent = 0;
    check_counters("mixed traffic");
  endtask

  // Errors

  task automatic test_errors();
    logic [LINE_BITS-1:0] line;
    int unsigned start;
    int unsigned index;
    power_up();

    // Count a misaligned element once
    $display("[%0d] misaligned element of a closed line", cycle);
    queue_element(0, issuer_line + 5, 1'b1, 1, 2, {$urandom, $urandom}, UNGATED, 0);
    check_counters("misaligned element of a closed line");

    // Drop misaligned elements
    $display("[%0d] misaligned elements", cycle);
    line = queue_open(16'h00FF, 0);
    index = queued_open_index;
    queue_element(0, line, 1'b1, 1, 0, {$urandom, $urandom}, index, 0);
    queue_element(1, line, 1'b1, 2, 1, {$urandom, $urandom}, index, 0);
    queue_element(2, line, 1'b1, 3, 3, {$urandom, $urandom}, index, 0);
    queue_element(3, line, 1'b1, 7, 4, {$urandom, $urandom}, index, 0);
    queue_element(0, line, 1'b1, 5, 6, {$urandom, $urandom}, index, 0);
    for (int half = 0; half < 8; half++) begin
      queue_element(half % LANES, line, 1'b0, half, half, {32'h0, $urandom}, index, 0);
    end
    check_counters("misaligned elements");

    // Drop elements of closed lines
    $display("[%0d] elements of closed lines", cycle);
    queue_element(1, issuer_line + 3, 1'b0, 0, 0, {32'h0, $urandom}, UNGATED, 0);
    wait_quiet("element ahead of the slots", 2000);
    start = cycle + 6;
    line = queue_open(16'h0001, start);
    queue_element(2, line, 1'b0, 5, 0, {32'h0, $urandom}, UNGATED, start - 1);
    queue_element(2, line, 1'b0, 4, 0, {32'h0, $urandom}, queued_open_index, 0);
    wait_flit(line, line_flits[line] + 1, 200);
    if (last_open_cycle != start) begin
      bench_fail($sformatf("open planned for cycle %0d taken at %0d", start, last_open_cycle));
    end
    line = queue_line(16'h0003, MAP_RANDOM);
    wait_flit(line, line_flits[line] + 1, 200);
    queue_element(3, line, 1'b1, 0, 0, {$urandom, $urandom}, UNGATED, 0);
    check_counters("elements of closed lines");

    // Drop an open out of order
    $display("[%0d] open out of order", cycle);
    queue_open_at(issuer_line + 1, 16'h0003, 0);
    void'(queue_line(16'h0003, MAP_RANDOM));
    check_counters("open out of order");

    // Drop duplicates and unexpected halves
    $display("[%0d] duplicates and unexpected halves", cycle);
    line = queue_open(16'h00FF, 0);
    index = queued_open_index;
    queue_element(0, line, 1'b0, 1, 2, {32'h0, $urandom}, index, 0);
    queue_element(0, line, 1'b0, 2, 2, {32'h0, $urandom}, index, 0);
    queue_element(1, line, 1'b1, 0, 0, {$urandom, $urandom}, index, 0);
    queue_element(1, line, 1'b1, 4, 0, {$urandom, $urandom}, index, 0);
    queue_element(2, line, 1'b0, 3, 8, {32'h0, $urandom}, index, 0);
    queue_element(2, line, 1'b1, 6, 10, {$urandom, $urandom}, index, 0);
    queue_element(3, line, 1'b0, 7, 4, {32'h0, $urandom}, index, 0);
    queue_element(3, line, 1'b1, 2, 4, {$urandom, $urandom}, index, 0);
    queue_element(3, line, 1'b1, 4, 6, {$urandom, $urandom}, index, 0);
    queue_element(2, line, 1'b0, 5, 5, {32'h0, $urandom}, index, 0);
    queue_element(1, line, 1'b0, 0, 3, {32'h0, $urandom}, index, cycle + 120);
    line = queue_open(16'h0100, 0);
    index = queued_open_index;
    queue_element(0, line, 1'b1, 0, 8, {$urandom, $urandom}, index, 0);
    queue_element(0, line, 1'b0, 1, 8, {32'h0, $urandom}, index, 0);
    check_counters("duplicates and unexpected halves");

    // Skip an open, then reset
    $display("[%0d] skipped open and core reset", cycle);
    issuer_line = issuer_line + 2;
    for (int i = 0; i < 3; i++) begin
      void'(queue_line(16'hFFFF, MAP_RANDOM));
    end
    check_counters("skipped open");
    core_reset(16);
    receiver.buffers = loaded_egress_limit;
    wait_ready("core reset after a skipped open", 3000);
    run_traffic("after the core reset", 40, MAP_MIXED, '0);
    check_counters("after the core reset");

    // Clear the counters
    $display("[%0d] counter clear", cycle);
    queue_element(1, issuer_line + 7, 1'b1, 3, 2, {$urandom, $urandom}, UNGATED, 0);
    line = queue_open(16'h0030, 0);
    queue_element(1, line, 1'b0, 3, 0, {32'h0, $urandom}, queued_open_index, 0);
    queue_element(2, line, 1'b1, 4, 4, {$urandom, $urandom}, queued_open_index, cycle + 80);
    queue_open_at(issuer_line + 4, 16'h0003, 0);
    check_counters("before the counter clear");
    ring_write(0, REG_MODE, 32'h3);
    check_counters("after the counter clear");
    check_config("after the counter clear");
    run_traffic("after the counter clear", 20, MAP_RANDOM, '1);
    check_counters("counting again after the clear");
  endtask

  // Timeout

  task automatic test_timeout();
    logic [LINE_BITS-1:0] line;
    int unsigned index;
    int unsigned start;
    int decision;
    power_up();

    // Fill every line, so that stale data would show
    $display("[%0d] prefill", cycle);
    run_traffic("prefill", 256, MAP_RANDOM, '1);

    // Release a line with a lost element
    $display("[%0d] lost element", cycle);
    set_register(REG_TIMEOUT, 30);
    line = queue_open(16'h00FF, 0);
    index = queued_open_index;
    for (int half = 0; half < 6; half++) begin
      queue_element(half % LANES, line, 1'b0, 7 - half, half, {32'h0, $urandom}, index, 0);
    end
    queue_element(2, line, 1'b1, 3, 6, {$urandom, $urandom}, index, 0);
    void'(queue_line('1, MAP_RANDOM));
    void'(queue_line(16'h0F0F, MAP_RANDOM));
    wait_flit(line, line_flits[line] + 1, 500);
    decision = int'(line_flit_cycle[line]) - DECISION_TO_FLIT - int'(line_open_cycle[line] + 2);
    if (decision < 30 - 2 || decision > 30 + 4) begin
      bench_fail($sformatf("timeout release %0d cycles after the line opened, the limit is 30", decision));
    end
    check_counters("lost element");

    // Disable the timeout
    $display("[%0d] timeout disabled", cycle);
    set_register(REG_TIMEOUT, 0);
    line = queue_open(16'h0003, 0);
    index = queued_open_index;
    queue_element(0, line, 1'b0, 2, 0, {32'h0, $urandom}, index, 0);
    void'(queue_line(16'h3000, MAP_RANDOM));
    step(600);
    if (line_flits[line] != 0 && line_flit_cycle[line] > line_open_cycle[line]) begin
      bench_fail("line released with the timeout disabled");
    end
    queue_element(1, line, 1'b0, 6, 1, {32'h0, $urandom}, UNGATED, 0);
    check_counters("timeout disabled");

    // Time out lines with no element
    test_timeout_start();

    // Complete a line next to its timeout
    test_timeout_edge();

    // Sweep a late element
    test_late_sweep();

    // Write next to the read of a line one bit away
    test_neighbour_reads();
  endtask

  // Timeout count start. One line, then two lines opened in consecutive
  // cycles, each with every half expected and no element sent.
  task automatic test_timeout_start();
    logic [LINE_BITS-1:0] lines [2];
    logic [31:0] data;
    int unsigned open_cycle;
    int unsigned start;
    int unsigned decision;
    int unsigned expected;
    int unsigned timeouts;
    $display("[%0d] timeout count start", cycle);
    set_register(REG_MODE, 32'h3);
    timeouts = 0;
    for (int limit = 1; limit <= 2; limit++) begin
      set_register(REG_TIMEOUT, limit);
      for (int count = 1; count <= 2; count++) begin
        wait_quiet("timeout count start", 2000);
        open_cycle = cycle + 4;
        for (int i = 0; i < count; i++) begin
          lines[i] = queue_open('1, open_cycle + i);
        end
        wait_flit(lines[count-1], line_flits[lines[count-1]] + 1, 200);

        // Count from the open, or from the decision of the line before
        decision = 0;
        for (int i = 0; i < count; i++) begin
          if (line_open_cycle[lines[i]] != open_cycle + i) begin
            bench_fail($sformatf("timeout count start: open of line %0d at %0d, planned %0d", lines[i],
                                 line_open_cycle[lines[i]], open_cycle + i));
          end
          start = open_cycle + i + OPEN_TO_DECISION;
          if (i > 0 && decision + 1 > start) begin
            start = decision + 1;
          end
          decision = start + limit;
          expected = decision + DECISION_TO_FLIT;
          $display("[%0d] TIMEOUT %0d, line %0d of %0d opened at %0d: flit at %0d, expected %0d", cycle, limit, i + 1,
                   count, open_cycle + i, line_flit_cycle[lines[i]], expected);
          if (line_flit_cycle[lines[i]] != expected) begin
            bench_fail($sformatf("TIMEOUT %0d: flit of line %0d opened at %0d came at %0d, expected %0d", limit,
                                 lines[i], open_cycle + i, line_flit_cycle[lines[i]], expected));
          end
        end

        // Count every release
        timeouts = timeouts + count;
        settle();
        ring_read(0, REG_TIMEOUTS, data);
        if (data != timeouts) begin
          bench_fail($sformatf("TIMEOUT %0d: TIMEOUTS reads %0d, expected %0d", limit, data, timeouts));
        end
      end
    end
    check_counters("timeout count start");
  endtask

  // Line done next to its timeout. The timeout decision falls in cycle t and
  // the line's last W2 is in t-4, when the top sees the line done in t, then
  // in t-3, one cycle too late. Both flits come in t+5 with every half.
  task automatic test_timeout_edge();
    localparam int LIMIT = 10;
    logic [LINE_BITS-1:0] line;
    logic [31:0] timeouts;
    logic [31:0] errors;
    int unsigned open_cycle;
    int unsigned decision;
    int unsigned write_cycle;
    string where;
    $display("[%0d] line done next to its timeout", cycle);
    set_register(REG_TIMEOUT, LIMIT);
    for (int lead = 4; lead >= 3; lead--) begin
      where = $sformatf("last W2 %0d cycles before the timeout decision", lead);
      wait_quiet(where, 2000);
      set_register(REG_MODE, 32'h3);
      open_cycle = cycle + 4;
      decision = open_cycle + OPEN_TO_DECISION + LIMIT;
      write_cycle = decision - lead;
      line = queue_open(16'h0C30, open_cycle);
      queue_element(0, line, 1'b1, 2, 4, {$urandom, $urandom}, UNGATED, open_cycle + 1);
      queue_element(1, line, 1'b1, 4, 10, {$urandom, $urandom}, UNGATED, write_cycle - INGRESS_TO_WRITE);
      wait_flit(line, line_flits[line] + 1, 200);
      $display("[%0d] %s: open at %0d, last element at %0d, flit at %0d, expected %0d", cycle, where,
               line_open_cycle[line], last_handshake_cycle[1], line_flit_cycle[line], decision + DECISION_TO_FLIT);
      if (line_open_cycle[line] != open_cycle || last_handshake_cycle[1] != write_cycle - INGRESS_TO_WRITE) begin
        bench_fail($sformatf("%s: open at %0d and last element at %0d, planned %0d and %0d", where,
                             line_open_cycle[line], last_handshake_cycle[1], open_cycle,
                             write_cycle - INGRESS_TO_WRITE));
      end
      if (line_flit_cycle[line] != decision + DECISION_TO_FLIT) begin
        bench_fail($sformatf("%s: flit at %0d, expected %0d", where, line_flit_cycle[line],
                             decision + DECISION_TO_FLIT));
      end

      // Count only the line seen done too late
      if (lead == 3) begin
        count_timeouts = count_timeouts + 1;
        error_flags[3] = 1'b1;
      end
      settle();
      ring_read(0, REG_TIMEOUTS, timeouts);
      ring_read(0, REG_ERRORS, errors);
      if (timeouts != (lead == 3 ? 1 : 0) || errors != (lead == 3 ? 32'h8 : 32'h0)) begin
        bench_fail($sformatf("%s: TIMEOUTS reads %0d and ERRORS %b, expected %0d and %b", where, timeouts,
                             errors[3:0], lead == 3 ? 1 : 0, lead == 3 ? 4'b1000 : 4'b0000));
      end
      check_counters(where);
    end
  endtask

  // Writes against the read of a neighbouring line
  task automatic test_neighbour_reads();
    logic [LINE_BITS-1:0] head;
    logic [LINE_BITS-1:0] read_line;
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] gap;
    int distance;
    bit found;
    int span;
    int held_bank;
    int bank;
    int offsets [4];
    int delta;
    int unsigned start;
    int unsigned planned [LANES][$];
    $display("[%0d] writes against the read of a line one bit away", cycle);

    // Keep the timeout short, so that a lost element shows in the flit
    set_register(REG_TIMEOUT, 1000);
    check_release_wait = 1'b1;
    offsets = '{-2, -1, 1, 2};
    for (int bit_index = 0; bit_index < LINE_BITS; bit_index++) begin
      for (int direction = 0; direction < 2; direction++) begin
        for (int phase = 0; phase < 2; phase++) begin
          wait_quiet("neighbouring read", 2000);

          // Pick the read line and the written line after it
          // No such pair fits in the 256 slots from an aligned next slot, so start one line later there.
          found = 1'b0;
          for (int skip = 0; skip < 2 && !found; skip++) begin
            head = issuer_line + LINE_BITS'(skip);
            for (distance = 0; distance < LINES && !found; distance++) begin
              read_line = head + LINE_BITS'(distance);
              line = read_line ^ (LINE_BITS'(1) << bit_index);
              gap = line - head;
              span = int'(gap);
              found = int'(read_line[bit_index]) == direction && span > distance;
            end
          end
          distance = distance - 1;
          if (!found) begin
            bench_fail($sformatf("neighbouring read: no line pair for bit %0d from line %0d", bit_index, issuer_line));
          end
          if (head != issuer_line) begin
            void'(queue_open(16'h0000, 0));
          end
          if (phase == 0) begin
            $display("[%0d] read of line %0d against writes to line %0d, %0d lines in flight", cycle, read_line, line,
                     span - distance + 1);
          end

          // Open the lines in between with no half expected
          held_bank = (bit_index + direction) % BANKS;
          for (int i = 0; i <= span; i++) begin
            void'(queue_open(i == distance ? 16'h0003 << (2 * held_bank) : (i == span ? 16'hFFFF : 16'h0000), 0));
          end
          wait_opens("neighbouring read");
          step(12);
          if (expect_lines.size() != span - distance + 1) begin
            bench_fail($sformatf("neighbouring read: %0d lines in flight, expected %0d", expect_lines.size(),
                                 span - distance + 1));
          end

          // Complete the read line, then write each bank of the other line around the read
          start = cycle + 4;
          for (int port = 0; port < LANES; port++) begin
            planned[port].delete();
            handshake_log[port].delete();
          end
          queue_element(0, read_line, 1'b1, 0, 2 * held_bank, {$urandom, $urandom}, UNGATED, start);
          planned[0].push_back(start);
          for (int port = 0; port < LANES; port++) begin
            delta = offsets[(port + bit_index + direction) % 4];
            for (int j = 0; j < 2; j++) begin
              bank = (j == 0) == (delta < 0) ? port + LANES * (1 - phase) : port + LANES * phase;
              queue_element(port, line, 1'b1, 2 * ((port + j) % 4), 2 * bank, {$urandom, $urandom}, UNGATED,
                            start + INGRESS_TO_WRITE + (bank / LANES == phase ? 0 : delta));
              planned[port].push_back(start + INGRESS_TO_WRITE + (bank / LANES == phase ? 0 : delta));
            end
          end
          log_handshakes = 1'b1;
          wait_flit(line, line_flits[line] + 1, 2000);
          log_handshakes = 1'b0;

          // Check the plan
          if (line_flit_cycle[read_line] != start + INGRESS_TO_WRITE + WRITE_TO_FLIT) begin
            bench_fail($sformatf("neighbouring read: flit of line %0d at %0d, planned %0d", read_line,
                                 line_flit_cycle[read_line], start + INGRESS_TO_WRITE + WRITE_TO_FLIT));
          end
          for (int port = 0; port < LANES; port++) begin
            if (handshake_log[port] != planned[port]) begin
              bench_fail($sformatf("neighbouring read: port %0d took elements at %p, planned %p", port,
                                   handshake_log[port], planned[port]));
            end
          end
        end
      end
    end
    check_counters("writes against the read of a neighbouring line");
    check_release_wait = 1'b0;
  endtask

  // Late element sweep
  task automatic test_late_sweep();
    logic [LINE_BITS-1:0] line;
    logic [31:0] value;
    logic [31:0] data;
    int unsigned start;
    int unsigned planned;
    int release_offset;
    int decision;
    int write_cycle;
    int outcome;
    int last_outcome;
    int seen_outcomes [4];
    string outcome_names [4];
    element_t late;
    $display("[%0d] late element sweep", cycle);
    set_register(REG_TIMEOUT, 40);

    // Find the release cycle
    wait_quiet("late element calibration", 2000);
    start = cycle + 4;
    line = queue_open(16'h0003, start);
    queue_element(0, line, 1'b0, 3, 0, {32'h0, $urandom}, UNGATED, start);
    wait_flit(line, line_flits[line] + 1, 500);
    release_offset = int'(line_flit_cycle[line] - start) - DECISION_TO_FLIT;
    check_counters("late element calibration");

    // Outcomes in sweep order
    outcome_names = '{"written before the line was done", "written and released by the timeout",
                      "dropped in the bank", "dropped at ingress"};
    last_outcome = 0;
    seen_outcomes = '{default: 0};
    for (int k = 0; k < 12; k++) begin
      wait_quiet("late element", 2000);
      start = cycle + 4;
      line = queue_open(16'h0003, start);
      queue_element(0, line, 1'b0, 3, 0, {32'h0, $urandom}, UNGATED, start);
      planned = start + release_offset - 9 + k;
      value = 32'h5A00_0000 | k;
      late = new_element(line, 1'b0, k % 8, 1, {32'h0, value}, UNGATED, planned);
      late.late = 1'b1;
      lane_queue[1].push_back(late);
      late_half[line] = 1;
      wait_flit(line, line_flits[line] + 1, 500);
      if (late_cycle != planned) begin
        bench_fail($sformatf("late element taken at %0d, planned %0d", late_cycle, planned));
      end

      // Judge the outcome
      decision = int'(line_flit_cycle[line]) - DECISION_TO_FLIT;
      write_cycle = int'(late_cycle) + INGRESS_TO_WRITE;
      if (write_cycle <= int'(start) + release_offset - WRITE_TO_DECISION) begin
        outcome = 0;
        if (decision != write_cycle + WRITE_TO_DECISION) begin
          bench_fail($sformatf("late element %0d: line done at %0d released at %0d", k, write_cycle, decision));
        end
      end else begin
        if (decision != int'(start) + release_offset) begin
          bench_fail($sformatf("late element %0d: timeout release at %0d, calibrated %0d", k, decision,
                               int'(start) + release_offset));
        end
        if (write_cycle <= decision) begin
          outcome = 1;
        end else if (int'(late_cycle) + 1 < decision) begin
          outcome = 2;
        end else if (int'(late_cycle) + 1 > decision) begin
          outcome = 3;
        end else begin
          settle();
          ring_read(0, REG_INGRESS_DROPS, data);
          outcome = data == count_ingress_drops ? 2 : 3;
        end
      end

      // Model the outcome
      case (outcome)
        0: begin
          count_elements = count_elements + 1;
          count_timeouts = count_timeouts - 1;
        end
        1: count_elements = count_elements + 1;
        2: begin
          count_elements = count_elements + 1;
          bank_drops[0] = bank_drops[0] + 1;
        end
        default: begin
          count_ingress_drops = count_ingress_drops + 1;
          error_flags[1] = 1'b1;
        end
      endcase
      if (late_seen !== (outcome <= 1 ? value : 32'h0)) begin
        bench_fail($sformatf("late element %0d at cycle %0d, release decision %0d: flit half reads %h, expected %h",
                             k, late_cycle, decision, late_seen, outcome <= 1 ? value : 32'h0));
      end
      if (outcome < last_outcome) begin
        bench_fail($sformatf("late element %0d: outcome %0d after outcome %0d", k, outcome, last_outcome));
      end
      last_outcome = outcome;
      seen_outcomes[outcome] = seen_outcomes[outcome] + 1;
      check_counters($sformatf("late element %0d of line %0d taken at %0d, release decision at %0d, expected %s", k,
                               line, late_cycle, decision, outcome_names[outcome]));
    end
    if (seen_outcomes[1] == 0 || seen_outcomes[2] == 0 || seen_outcomes[3] == 0) begin
      bench_fail("late element sweep missed an outcome");
    end

    // Repeat the cycles around the read command in every other bank
    for (int bank = 1; bank < BANKS; bank++) begin
      for (int k = 4; k < 8; k++) begin
        wait_quiet("late element", 2000);
        start = cycle + 4;
        line = queue_open(16'h0003 << (2 * bank), start);
        queue_element(bank % LANES, line, 1'b0, 3, 2 * bank, {32'h0, $urandom}, UNGATED, start);
        planned = start + release_offset - 9 + k;
        value = {8'hA5, 8'(bank), 16'(k)};
        late = new_element(line, 1'b0, (k + bank) % 8, 2 * bank + 1, {32'h0, value}, UNGATED, planned);
        late.late = 1'b1;
        lane_queue[(bank + 1) % LANES].push_back(late);
        late_half[line] = 2 * bank + 1;
        wait_flit(line, line_flits[line] + 1, 500);
        decision = int'(line_flit_cycle[line]) - DECISION_TO_FLIT;
        if (late_cycle != planned || decision != int'(start) + release_offset) begin
          bench_fail($sformatf("late element in bank %0d taken at %0d, planned %0d, release decision at %0d", bank,
                               late_cycle, planned, decision));
        end
        count_elements = count_elements + 1;
        if (k == 4) begin
          if (late_seen !== value) begin
            bench_fail($sformatf("late element in bank %0d written %0d cycles before the read: flit half reads %h", bank,
                                 decision - int'(late_cycle) - INGRESS_TO_WRITE, late_seen));
          end
        end else begin
          bank_drops[bank] = bank_drops[bank] + 1;
          if (late_seen !== 32'h0) begin
            bench_fail($sformatf("late element in bank %0d at the read, %0d cycles after the decision: flit half reads %h",
                                 bank, int'(late_cycle) + INGRESS_TO_WRITE - decision, late_seen));
          end
        end
      end
    end
    check_counters("late elements in every bank");
  endtask

  // Full packer

  task automatic test_full();
    logic [LINE_BITS-1:0] first;
    logic [LINE_BITS-1:0] line;
    int unsigned open_start;
    int unsigned hold;
    element_t held;
    logic [HALVES-1:0] mask;
    power_up();

    // Open every line
    $display("[%0d] all lines in flight", cycle);
    first = queue_open(16'hFFFF, 0);
    gather_line(first, 16'hFFFC, MAP_RANDOM, queued_open_index);
    held = new_element(first, 1'b1, 2, 0, {$urandom, $urandom}, UNGATED, 0);
    for (int i = 1; i < LINES; i++) begin
      mask = HALVES'($urandom);
      void'(queue_line(mask == '0 ? 16'h0100 : mask, MAP_MIXED));
    end
    open_start = cycle;
    wait_opens("all lines in flight");
    if (last_open_cycle - line_open_cycle[first] != LINES - 1) begin
      bench_fail($sformatf("256 opens took %0d cycles", last_open_cycle - line_open_cycle[first] + 1));
    end
    wait_elements("all lines in flight");
    step(50);
    if (in_use != LINES || flits_seen != 0) begin
      bench_fail($sformatf("%0d lines in use and %0d flits with the first line incomplete", in_use, flits_seen));
    end

    // Offer the next round of opens
    for (int i = 0; i < LINES; i++) begin
      mask = HALVES'($urandom);
      void'(queue_line(mask, i % 3 == 0 ? MAP_SPREAD : MAP_MIXED));
    end
    check_reopen = 1'b1;
    step(100);
    if (open_handshakes != LINES) begin
      bench_fail("open taken with every line in use");
    end

    // Complete the first line
    $display("[%0d] reopen as lines are freed", cycle);
    lane_queue[0].insert(ingress_valid[0] ? 1 : 0, held);
    wait_quiet("reopen", 20000);
    check_reopen = 1'b0;
    for (int line = 0; line < LINES; line++) begin
      if (reopen_due[line] != 0) begin
        bench_fail($sformatf("line %0d freed at %0d was not reopened", line, reopen_due[line] - 1));
      end
    end
    check_counters("all lines in flight");

    // Hold back one bank of every line, each bank in turn
    $display("[%0d] late bank of every line", cycle);
    check_release_wait = 1'b1;
    for (int round = 0; round < BANKS; round++) begin
      wait_quiet("late bank", 5000);
      first = issuer_line;
      for (int i = 0; i < LINES; i++) begin
        line = queue_open('1, 0);
        gather_line(line, ~(16'h0003 << (2 * ((i + round) % BANKS))), MAP_RANDOM, queued_open_index);
      end
      wait_opens("late bank");
      wait_elements("late bank");
      step(20);
      if (expect_lines.size() != LINES) begin
        bench_fail($sformatf("late bank: %0d lines released with a bank missing", LINES - expect_lines.size()));
      end
      open_start = cycle + 4;
      hold = 0;
      for (int i = 0; i < LINES; i++) begin
        // Hold every 32nd line well past the release of the line before it
        if (i % 32 == 4 * round) begin
          hold = hold + 24;
        end
        queue_element(i % LANES, first + LINE_BITS'(i), 1'b1, 2 * (i % 4), 2 * ((i + round) % BANKS),
                      {$urandom, $urandom}, UNGATED, open_start + 2 * i + hold);
      end
    end
    check_counters("late bank of every line");
    check_release_wait = 1'b0;

    // Run sustained traffic
    run_traffic("sustained full packer", 300, MAP_RANDOM, '1);
    check_counters("sustained full packer");
  endtask

  // Credits

  task automatic test_credits();
    int unsigned stalls;
    int unsigned first;
    int limits [5];
    int written [5];
    logic [31:0] data;
    power_up();

    // Send four ports into one bank
    $display("[%0d] four ports into one bank", cycle);
    for (int i = 0; i < 96; i++) begin
      void'(queue_open(16'h0003 << 6, 0));
    end
    wait_opens("four ports into one bank");
    for (int i = 0; i < 96; i++) begin
      queue_element(i % LANES, LINE_BITS'(int'(issuer_line) - 96 + i), 1'b1, 2 * (i % 4), 6, {$urandom, $urandom},
                    UNGATED, 0);
    end
    stalls = stall_low;
    wait_quiet("four ports into one bank", 5000);
    if (stall_low - stalls < 40) begin
      bench_fail($sformatf("four ports into one bank stalled only %0d cycles", stall_low - stalls));
    end
    check_counters("four ports into one bank");

    // Load lane limits
    written = '{0, 2, 3, 5, 15};
    limits = '{1, 2, 3, 5, QUEUE_DEPTH};
    for (int i = 0; i < 5; i++) begin
      $display("[%0d] lane credit limit %0d", cycle, written[i]);
      ring_write(0, REG_LANE_CREDITS, written[i]);
      ring_read(0, REG_LANE_CREDITS, data);
      if (data != limits[i]) begin
        bench_fail($sformatf("LANE_CREDITS written %0d reads %0d, expected %0d", written[i], data, limits[i]));
      end
      load_limits("lane credit limit");
      check_lane_limit("lane credit limit", limits[i], i % BANKS);
    end
    check_counters("lane credit limits");

    // Ignore extra egress credits
    $display("[%0d] egress credit limit", cycle);
    set_register(REG_EGRESS_CREDITS, 4);
    load_limits("egress credit limit");
    receiver.extra_credits = 6;
    step(20);
    check_egress_limit("extra credits", 4);

    // Withhold egress credits
    $display("[%0d] slow receiver", cycle);
    receiver.return_percent = 15;
    run_traffic("slow receiver", 150, MAP_RANDOM, '1);
    receiver.return_percent = 100;
    check_counters("slow receiver");

    // Toggle enable with flits held
    $display("[%0d] enable toggled with flits held", cycle);
    receiver.hold = 1'b1;
    first = receiver.received;
    for (int i = 0; i < 10; i++) begin
      void'(queue_line(16'h0303, MAP_RANDOM));
    end
    wait_opens("enable toggle");
    wait_elements("enable toggle");
    step(60);
    if (receiver.received - first != 4) begin
      bench_fail($sformatf("%0d flits with 4 credits", receiver.received - first));
    end
    set_register(REG_EGRESS_CREDITS, 6);
    set_register(REG_MODE, 32'h0);
    expect_not_ready("enable low", 20);
    set_register(REG_MODE, 32'h1);
    expect_not_ready("load pending with flits held", 300);
    if (receiver.received - first != 4) begin
      bench_fail($sformatf("%0d flits after the enable toggle with 4 buffers", receiver.received - first));
    end
    receiver.hold = 1'b0;
    wait_quiet("enable toggle", 5000);
    wait_ready("after the enable toggle", 2000);
    loaded_egress_limit = 6;
    receiver.buffers = 6;
    check_egress_limit("after the enable toggle", 6);

    // Hold enable low
    $display("[%0d] enable low", cycle);
    set_register(REG_MODE, 32'h0);
    void'(queue_line(16'h0003, MAP_RANDOM));
    queue_element(2, issuer_line + 3, 1'b0, 0, 0, {32'h0, $urandom}, UNGATED, 0);
    expect_not_ready("enable low", 4200);
    set_register(REG_MODE, 32'h1);
    wait_quiet("enable high again", 3000);
    check_counters("enable low");

    // Return credits at random
    set_register(REG_EGRESS_CREDITS, EGRESS_CREDITS_DEFAULT);
    set_register(REG_LANE_CREDITS, QUEUE_DEPTH);
    load_limits("defaults");
    receiver.return_percent = 50;
    run_traffic("random returns", 200, MAP_MIXED, '0);
    receiver.return_percent = 100;
    check_counters("random returns");
  endtask

  // Ring

  // Bridge timing. A write of MODE that lands before a capture must lower
  // the readies at the fifth clk edge after it, and one that lands in the
  // capture cycle one round later.
  task automatic test_bridge_timing();
    logic [RING_BITS-1:0] request;
    logic [RING_BITS-1:0] response;
    int unsigned target;
    int unsigned first_edge;
    int unsigned start;
    string where;
    for (int late = 0; late < 2; late++) begin
      where = late == 0 ? "enable write before a bridge capture" : "enable write in the cycle of a bridge capture";
      $display("[%0d] %s", cycle, where);
      probe_bridge(where);
      wait_ready(where, 2000);
      target = next_capture(6);
      ring.send_at(ring_frame(1'b1, 0, REG_MODE, 32'h0), target - 2 + late);
      ring_model_write(0, REG_MODE, 32'h0);
      first_edge = cycle_after(ring_edge_time(target + BRIDGE_ROUND * late));
      start = cycle;
      while (open_ready && ingress_ready[0] && ingress_ready[1] && ingress_ready[2] && ingress_ready[3]) begin
        @(negedge clk);
        if (cycle - start > 200) begin
          bench_fail($sformatf("%s: readies still high %0d cycles after the write", where, cycle - start));
        end
      end
      if (cycle < first_edge + 4 || cycle > first_edge + 5) begin
        bench_fail($sformatf("%s: readies low from clk edge %0d after the capture, expected edge 5 or 6", where,
                             int'(cycle) - int'(first_edge) + 1));
      end
      $display("[%0d] %s: readies low from clk edge %0d after the capture", cycle, where, cycle - first_edge + 1);
      ring.wait_answers(1);
      ring.take(request, response);
      void'(check_answer(request, response));
      set_register(REG_MODE, 32'h1);
      wait_ready(where, 2000);
    end
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] expected;
    logic [RING_BITS-1:0] request;
    logic [RING_BITS-1:0] response;
    logic [LINE_BITS-1:0] line;
    int unsigned index;
    int bank;
    power_up();

    // Read defaults
    $display("[%0d] defaults", cycle);
    check_config("defaults");
    run_traffic("some traffic", 30, MAP_MIXED, '0);
    check_counters("defaults");

    // Write the configuration
    $display("[%0d] configuration writes", cycle);
    ring_write(0, REG_LANE_CREDITS, 32'h0);
    check_config("lane credits 0");
    ring_write(0, REG_LANE_CREDITS, 32'hFFFF_FFF5);
    check_config("lane credits 5");
    ring_write(0, REG_LANE_CREDITS, 32'h9);
    check_config("lane credits 9");
    ring_write(0, REG_EGRESS_CREDITS, 32'h0);
    check_config("egress credits 0");
    ring_write(0, REG_EGRESS_CREDITS, 32'hFFFF_FFFF);
    check_config("egress credits 63");
    ring_write(0, REG_EGRESS_CREDITS, 32'h2A);
    check_config("egress credits 42");
    ring_write(0, REG_TIMEOUT, 32'hABCD_1234);
    check_config("timeout");
    ring_write(0, REG_TIMEOUT, 32'h0);
    check_config("timeout 0");
    ring_write(0, REG_MODE, 32'hFFFF_FFFC);
    check_config("mode 0");
    ring_write(0, REG_MODE, 32'h1);
    check_config("mode 1");
    ring_write(0, REG_LANE_CREDITS, QUEUE_DEPTH);
    ring_write(0, REG_EGRESS_CREDITS, EGRESS_CREDITS_DEFAULT);
    ring_write(0, REG_TIMEOUT, TIMEOUT_DEFAULT);
    check_config("restored");

    // Write read-only registers
    for (int address = 4; address < 32; address++) begin
      batch_node.push_back(0);
      batch_address.push_back(RING_ADDR_BITS'(address));
    end
    ring_batch(1'b1, 32'hFFFF_FFFF);
    check_counters("writes to read-only registers");

    // Read every address
    $display("[%0d] unknown addresses", cycle);
    for (int address = 0; address < 64; address++) begin
      batch_node.push_back(0);
      batch_address.push_back(RING_ADDR_BITS'(address));
      batch_node.push_back(1);
      batch_address.push_back(RING_ADDR_BITS'(address));
    end
    ring_batch(1'b0, '0);
    for (int address = 0; address < 64; address++) begin
      case (RING_ADDR_BITS'(address))
        REG_MODE: expected = {31'b0, ring_enable};
        REG_LANE_CREDITS: expected = ring_lane_limit;
        REG_EGRESS_CREDITS: expected = ring_egress_limit;
        REG_TIMEOUT: expected = ring_timeout;
        REG_ERRORS: expected = {28'b0, error_flags};
        REG_ELEMENTS: expected = count_elements;
        REG_FLITS: expected = count_flits;
        REG_OPENS: expected = count_opens;
        REG_INGRESS_DROPS: expected = count_ingress_drops;
        REG_OPEN_DROPS: expected = count_open_drops;
        REG_TIMEOUTS: expected = count_timeouts;
        REG_STALL_CYCLES: expected = batch_data[2*address];
        default: expected = 0;
      endcase
      if (batch_data[2*address] != expected) begin
        bench_fail($sformatf("top address %h reads %h, expected %h", address, batch_data[2*address], expected));
      end
      expected = address == int'(REG_BANK_DROPS) ? bank_drops[0] : 0;
      if (batch_data[2*address+1] != expected) begin
        bench_fail($sformatf("bank 0 address %h reads %h, expected %h", address, batch_data[2*address+1], expected));
      end
    end

    // Read unknown bank addresses
    for (int node = 2; node < RING_NODES; node++) begin
      for (int i = 0; i < 4; i++) begin
        batch_node.push_back(node);
        batch_address.push_back(RING_ADDR_BITS'(i == 0 ? 2 : (i == 1 ? 63 : 16 + node)));
      end
    end
    ring_batch(1'b0, '0);
    foreach (batch_data[i]) begin
      if (batch_data[i] != 0) begin
        bench_fail($sformatf("unknown bank address reads %h", batch_data[i]));
      end
    end

    // Send untaken and taken frames
    $display("[%0d] hop counts beyond the ring", cycle);
    for (int hop = RING_NODES; hop < 16; hop++) begin
      batch_node.push_back(hop);
      batch_address.push_back(REG_MODE);
    end
    ring_batch(1'b1, 32'h0);
    ring.send(ring_frame(1'b1, 0, REG_MODE, 32'h0) | (RING_BITS'(1) << RING_TAKEN_BIT));
    ring.send(ring_frame(1'b0, 3, REG_BANK_DROPS, 32'h1234_5678) | (RING_BITS'(1) << RING_TAKEN_BIT));
    ring.wait_answers(2);
    for (int i = 0; i < 2; i++) begin
      ring.take(request, response);
      void'(check_answer(request, response));
    end
    check_config("after untaken frames");

    // Count drops in each bank
    $display("[%0d] bank nodes", cycle);
    line = queue_open(16'h0001, 0);
    index = queued_open_index;
    for (bank = 0; bank < BANKS; bank++) begin
      for (int i = 0; i <= bank; i++) begin
        queue_element((bank + i) % LANES, line, 1'b0, i % 8, bank == 0 ? 1 : 2 * bank + i % 2, {32'h0, $urandom},
                      index, 0);
      end
    end
    queue_element(0, line, 1'b0, 0, 0, {32'h0, $urandom}, index, cycle + 100);
    check_counters("drops in each bank");

    // Clear each bank counter
    // Send the counted elements only once the clear has surely reached the
    // core, two bridge rounds after the write returns.
    for (bank = 0; bank < BANKS; bank++) begin
      ring_write(bank_node(bank), REG_BANK_FULL_CYCLES, $urandom);
      ring_write(bank_node(bank), REG_BANK_DROPS, $urandom);
      line = queue_open(16'h0003 << (2 * ((bank + 1) % BANKS)), 0);
      index = queued_open_index;
      queue_element(bank % LANES, line, 1'b0, 1, 2 * bank, {32'h0, $urandom}, index, cycle + BRIDGE_SETTLE);
      queue_element((bank + 1) % LANES, line, 1'b1, 2, 2 * bank, {$urandom, $urandom}, index,
                    cycle + BRIDGE_SETTLE);
      queue_element((bank + 2) % LANES, line, 1'b1, 4, 2 * ((bank + 1) % BANKS), {$urandom, $urandom}, index,
                    cycle + BRIDGE_SETTLE + 40);
      check_counters($sformatf("bank %0d counting again after its clear", bank));
    end

    // Clear the top counters
    ring_write(0, REG_MODE, 32'h3);
    check_counters("top counters cleared");
    check_config("after the counter clear");

    // Write two clears within one bridge round
    $display("[%0d] two clears in one bridge round", cycle);
    run_traffic("before two clears", 10, MAP_RANDOM, '1);
    batch_node = '{0, 0};
    batch_address = '{REG_MODE, REG_MODE};
    ring_batch(1'b1, 32'h3);
    ring_model_write(0, REG_MODE, 32'h3);
    check_counters("two clears in one bridge round");

    // Time the bridge
    test_bridge_timing();

    // Send a burst of frames
    $display("[%0d] frame bursts", cycle);
    for (int i = 0; i < 40; i++) begin
      batch_node.push_back(i % RING_NODES);
      batch_address.push_back(RING_ADDR_BITS'(i % 2));
    end
    ring_batch(1'b0, '0);

    // Read during a core reset
    $display("[%0d] ring during a core reset", cycle);
    fork
      core_reset(250);
      begin
        step(4);
        ring_read(0, REG_EGRESS_CREDITS, data);
        if (!core_in_reset || data != ring_egress_limit) begin
          bench_fail("ring read did not return within a core reset");
        end
      end
    join
    wait_ready("after the core reset", 3000);
    check_config("after the core reset");
    check_counters("after the core reset");
  endtask

  // Core reset

  // Core reset in a burst of releases, with elements and credits crossing
  // to and from the banks
  task automatic core_reset_in_burst(string where, int length);
    logic [LINE_BITS-1:0] first;
    element_t held;
    int unsigned flits;
    $display("[%0d] %s", cycle, where);
    wait_quiet(where, 5000);

    // Hold 40 complete lines behind an incomplete head
    first = queue_open('1, 0);
    gather_line(first, 16'h3FFF, MAP_RANDOM, queued_open_index);
    held = new_element(first, 1'b1, 4, 14, {$urandom, $urandom}, UNGATED, 0);
    for (int i = 1; i < 40; i++) begin
      void'(queue_line('1, MAP_RANDOM));
    end
    wait_opens(where);
    wait_elements(where);
    step(20);

    // Release them while more lines fill, and reset in mid-burst
    start_traffic(200, MAP_RANDOM, '1);
    step(20);
    flits = flits_seen;
    lane_queue[0].insert(ingress_valid[0] ? 1 : 0, held);
    while (flits_seen < flits + 12) begin
      step(1);
    end
    if (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() == 0) begin
      bench_fail($sformatf("%s: no elements waiting at the core reset", where));
    end
    core_reset_access(where, length, 0);
    wait_quiet(where, 20000);
    auto_open = 1'b0;
    auto_gather = 1'b0;
    check_counters(where);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int value;
    int unsigned target;
    string where;
    power_up();

    // Configure
    set_register(REG_EGRESS_CREDITS, 6);
    set_register(REG_LANE_CREDITS, 3);
    set_register(REG_TIMEOUT, 300);
    load_limits("configuration");
    check_loaded("configuration");

    // Reset in traffic
    $display("[%0d] core reset in traffic", cycle);
    receiver.return_percent = 60;
    start_traffic(400, MAP_RANDOM, '1);
    step(300 + $urandom_range(200));
    core_reset_access("core reset in traffic", 16, 0);
    if (old_pending == 0) begin
      bench_fail("no gathers outstanding at the core reset");
    end
    $display("[%0d] %0d gathers outstanding after the core reset", cycle, old_pending);
    wait_quiet("core reset in traffic", 20000);
    receiver.return_percent = 100;
    check_counters("core reset in traffic");
    check_config("core reset in traffic");
    check_loaded("core reset in traffic");
    run_traffic("after the core reset", 60, MAP_MIXED, '0);
    check_counters("traffic after the core reset");

    // Reset at its minimum in a burst of releases, and one cycle shorter as
    // a synchronizer that resolves late makes it
    core_reset_in_burst("core reset at its minimum in a release burst", CORE_RESET_MIN);
    core_reset_in_burst("core reset one cycle short of its minimum", CORE_RESET_MIN - 1);

    // Sweep the reset over every clk cycle of one bridge round. A new egress
    // limit is taken by the ring side at the start of the round, so the
    // reset meets it on its way to the core. The probe before each reset
    // also checks that the previous one left the rounds six ring cycles
    // apart.
    $display("[%0d] core reset across a bridge round", cycle);
    for (int length = CORE_RESET_MIN - 1; length <= CORE_RESET_MIN; length++) begin
      for (int k = 0; k < BRIDGE_CLK_CYCLES; k++) begin
        value = 3 + k % 3;
        where = $sformatf("core reset of %0d cycles at clk edge %0d of a bridge round", length, k);
        probe_bridge(where);
        target = next_capture(6);
        ring.send_at(ring_frame(1'b1, 0, REG_EGRESS_CREDITS, value), target - 2);
        ring_model_write(0, REG_EGRESS_CREDITS, value);
        core_reset_reaching(where, cycle_after(ring_edge_time(target)) + k, length);
        ring.send(ring_frame(1'b0, 0, REG_EGRESS_CREDITS, 32'h0));
        wait_ready(where, 3000);
        check_egress_limit(where, value);
        ring_answers_check(where, REG_EGRESS_CREDITS, value);
        if (k % 8 == 7) begin
          check_counters(where);
        end
      end
    end
    probe_bridge("after the sweep");

    // Return credits in reset
    $display("[%0d] credits during the core reset", cycle);
    core_reset_access("credits during the reset", 16, 10);
    check_egress_limit("credits during the reset", loaded_egress_limit);

    // Keep enable low through a reset
    $display("[%0d] enable low through the core reset", cycle);
    set_register(REG_MODE, 32'h0);
    core_reset(16);
    receiver.buffers = ring_egress_limit;
    expect_not_ready("enable low after the core reset", 400);
    set_register(REG_MODE, 32'h1);
    wait_ready("enable high after the core reset", 3000);
    check_loaded("enable high after the core reset");
    check_counters("enable low through the core reset");

    // Reset with flits held
    $display("[%0d] core reset with flits held", cycle);
    receiver.hold = 1'b1;
    start_traffic(100, MAP_SPREAD, '1);
    step(200);
    core_reset_access("core reset with flits held", 40, 0);
    receiver.hold = 1'b0;
    wait_quiet("core reset with flits held", 20000);
    check_counters("core reset with flits held");
    check_loaded("core reset with flits held");
  endtask

  // Ring reset

  // Ring reset with a frame in every stage of the ring
  task automatic ring_reset_streaming(string where, int length);
    int unsigned lost;
    $display("[%0d] %s", cycle, where);
    for (int i = 0; i < 32; i++) begin
      ring.send(ring_frame(1'b0, i % RING_NODES, REG_BANK_DROPS, 32'h0));
    end
    repeat (24) @(negedge ring_clk);
    lost = ring.lost_frames;
    ring_reset_start(length);
    ring_answers_check(where, REG_EGRESS_CREDITS, EGRESS_CREDITS_DEFAULT);
    check_ring_first_access(where);
    if (ring.lost_frames - lost < 19) begin
      bench_fail($sformatf("%s: %0d frames lost, fewer than the ring holds", where, ring.lost_frames - lost));
    end
    settle();
    check_config(where);
    check_counters(where);
  endtask

  // Ring reset alone, with an open and four elements taken in the first clk
  // cycle after it. The core's readies stay high throughout.
  task automatic ring_reset_first_access(string where, int length);
    logic [LINE_BITS-1:0] line;
    int unsigned first;
    int unsigned flits;
    $display("[%0d] %s", cycle, where);
    wait_quiet(where, 5000);
    wait_ready(where, 2000);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_defaults();
    ring.discard();
    first = cycle_after($realtime + length * RING_PERIOD_NS);
    line = queue_open(16'h00FF, first);
    flits = line_flits[line];
    for (int port = 0; port < LANES; port++) begin
      queue_element(port, line, 1'b1, 2 * port, 2 * port, {$urandom, $urandom}, UNGATED, first);
    end
    fork
      begin
        repeat (length - 1) @(negedge ring_clk);
        ring.send(ring_frame(1'b0, 0, REG_EGRESS_CREDITS, 32'h0));
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        while (cycle < first + 8) begin
          @(negedge clk);
          if (!(open_ready && ingress_ready[0] && ingress_ready[1] && ingress_ready[2] && ingress_ready[3])) begin
            bench_fail($sformatf("%s: a ready low in cycle %0d, ring reset until cycle %0d", where, cycle, first - 1));
          end
        end
      end
    join
    if (line_open_cycle[line] != first || last_handshake_cycle[0] != first || last_handshake_cycle[1] != first ||
        last_handshake_cycle[2] != first || last_handshake_cycle[3] != first) begin
      bench_fail($sformatf("%s: open at %0d and elements at %0d %0d %0d %0d, planned %0d", where,
                           line_open_cycle[line], last_handshake_cycle[0], last_handshake_cycle[1],
                           last_handshake_cycle[2], last_handshake_cycle[3], first));
    end
    ring_answers_check(where, REG_EGRESS_CREDITS, EGRESS_CREDITS_DEFAULT);
    check_ring_first_access(where);
    wait_flit(line, flits + 1, 200);
    check_counters(where);
  endtask

  task automatic test_ring_reset();
    logic [LINE_BITS-1:0] line;
    int unsigned start;
    int unsigned target;
    string where;
    power_up();

    // Configure
    set_register(REG_EGRESS_CREDITS, 5);
    set_register(REG_LANE_CREDITS, 2);
    load_limits("configuration");

    // Reset in traffic
    $display("[%0d] ring reset in traffic", cycle);
    receiver.return_percent = 70;
    start_traffic(300, MAP_RANDOM, '1);
    step(300);
    for (int i = 0; i < 6; i++) begin
      ring.send(ring_frame(1'b0, i, REG_BANK_DROPS, 32'h0));
    end
    repeat ($urandom_range(6, 2)) @(negedge ring_clk);
    ring_reset_access("ring reset in traffic", 4);
    $display("[%0d] %0d frames lost at the ring reset", cycle, ring.lost_frames);
    finish_traffic("ring reset in traffic");
    receiver.return_percent = 100;
    check_counters("ring reset in traffic");
    check_config("ring reset in traffic");

    // Keep limits until a load point
    check_loaded("ring reset in traffic");
    load_limits("load after the ring reset");
    check_loaded("load after the ring reset");

    // Restore the timeout default
    $display("[%0d] timeout after a ring reset", cycle);
    set_register(REG_TIMEOUT, 30);
    ring_reset_access("timeout after a ring reset", 4);
    settle();
    line = queue_open(16'h0003, 0);
    queue_element(0, line, 1'b0, 1, 0, {32'h0, $urandom}, queued_open_index, 0);
    step(300);
    if (line_flits[line] != 0 && line_flit_cycle[line] > line_open_cycle[line]) begin
      bench_fail("line released by a timeout that the ring reset returned to its default");
    end
    queue_element(1, line, 1'b0, 5, 1, {32'h0, $urandom}, UNGATED, 0);
    check_counters("timeout after a ring reset");

    // Reset at its minimum with the ring full of frames, and one cycle shorter
    ring_reset_streaming("ring reset at its minimum with frames streaming", RING_RESET_MIN);
    ring_reset_streaming("ring reset one cycle short of its minimum", RING_RESET_MIN - 1);

    // Keep the core's readies up through a ring reset
    ring_reset_first_access("transfers in the first cycle after a ring reset", RING_RESET_MIN);

    // Sweep the reset over every ring cycle of one bridge round. A counter
    // clear is taken by the ring side at the start of the round. The core
    // applies it unless the reset reaches the ring registers in that same
    // cycle.
    $display("[%0d] ring reset across a bridge round", cycle);
    set_register(REG_EGRESS_CREDITS, 4);
    load_limits("configuration for the sweep");
    for (int length = RING_RESET_MIN - 1; length <= RING_RESET_MIN; length++) begin
      for (int j = 0; j < BRIDGE_ROUND; j++) begin
        where = $sformatf("ring reset of %0d cycles at ring edge %0d of a bridge round", length, j);
        probe_bridge(where);
        target = next_capture(8);
        ring.send_at(ring_frame(1'b1, 0, REG_MODE, 32'h3), target - 2);
        ring_reset_reaching(where, target + j, length);
        if (j > 0) begin
          clear_top_counters();
        end
        ring_answers_check(where, REG_EGRESS_CREDITS, EGRESS_CREDITS_DEFAULT);
        check_ring_first_access(where);
        settle();
        check_config(where);
        check_egress_limit(where, 4);
        check_counters(where);
      end
    end
    load_limits("defaults after the sweep");
    check_loaded("defaults after the sweep");
  endtask

  // Both resets

  task automatic test_both_resets();
    int unsigned start;
    int core_cycles;
    int ring_cycles;

    // Start with both resets at their minimum
    $display("[%0d] both resets at their minimum from the start", cycle);
    power_up_minimum(CORE_RESET_MIN, RING_RESET_MIN);
    wait_ready("both resets from the start", 3000);
    check_config("both resets from the start");
    run_traffic("after both resets", 100, MAP_MIXED, '0);
    check_counters("after both resets");

    // Reset both in traffic
    for (int k = 0; k < 6; k++) begin
      $display("[%0d] both resets in traffic, ring offset %0d", cycle, k);
      set_register(REG_EGRESS_CREDITS, 3 + k);
      set_register(REG_LANE_CREDITS, 2);
      receiver.return_percent = 50;
      start_traffic(200, MAP_RANDOM, '1);
      step(200 + $urandom_range(100));
      fork
        core_reset_start(CORE_RESET_MIN + 4 * k, 0);
        begin
          repeat (k) @(negedge ring_clk);
          ring_reset_start(RING_RESET_MIN);
        end
      join
      ring_answers_check("both resets in traffic", REG_EGRESS_CREDITS, EGRESS_CREDITS_DEFAULT);
      wait_ready("both resets in traffic", 3000);
      loaded_egress_limit = EGRESS_CREDITS_DEFAULT;
      loaded_lane_limit = QUEUE_DEPTH;
      receiver.buffers = loaded_egress_limit;
      wait_quiet("both resets in traffic", 20000);
      receiver.return_percent = 100;
      check_config("both resets in traffic");
      check_counters("both resets in traffic");
      if (k % 2 == 0) begin
        check_loaded("both resets in traffic");
      end else begin
        check_egress_limit("both resets in traffic", loaded_egress_limit);
      end
    end
  endtask

  // Random traffic

  task automatic test_random();
    int event_kind;

    // Start with one reset at its minimum and the other longer
    if (seed % 2 == 1) begin
      $display("[%0d] rst_n at its minimum from the start", cycle);
      power_up_minimum(CORE_RESET_MIN, RING_RESET_MIN + 4);
    end else begin
      $display("[%0d] ring_rst_n at its minimum from the start", cycle);
      power_up_minimum(CORE_RESET_MIN + 30, RING_RESET_MIN);
    end
    wait_ready("power up", 3000);
    for (int phase = 0; phase < 8; phase++) begin
      $display("[%0d] random phase %0d", cycle, phase);
      if (phase % 2 == 1) begin
        set_register(REG_EGRESS_CREDITS, $urandom_range(40, 2));
        set_register(REG_LANE_CREDITS, $urandom_range(QUEUE_DEPTH, 1));
        load_limits("random limits");
      end
      bubble_percent = $urandom_range(40);
      receiver.return_percent = $urandom_range(100, 10);
      start_traffic(150, phase % 3 == 0 ? MAP_RANDOM : MAP_MIXED, phase % 3 == 0 ? '1 : '0);
      step($urandom_range(500, 100));
      event_kind = phase % 4;
      case (event_kind)
        1: begin
          core_reset_access("random core reset", $urandom_range(40, 16), $urandom_range(3));
        end
        2: begin
          ring_reset_access("random ring reset", $urandom_range(8, 4));
        end
        3: begin
          set_register(REG_TIMEOUT, $urandom_range(2000, 500));
        end
        default: ;
      endcase
      finish_traffic("random phase");
      bubble_percent = 0;
      receiver.return_percent = 100;
      check_counters($sformatf("random phase %0d", phase));
      check_config($sformatf("random phase %0d", phase));
    end
    check_loaded("random traffic");
  endtask
