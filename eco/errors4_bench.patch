diff -ruN a/tb/egress_receiver.sv b/tb/egress_receiver.sv
--- a/tb/egress_receiver.sv
+++ b/tb/egress_receiver.sv
@@ -15,6 +15,11 @@
   bit hold = 1'b0;
   int extra_credits = 0;
 
+  // Surplus credits planned for given cycles, counted as the testbench counts them
+  int unsigned surplus_cycles [$];
+  int unsigned edges = 0;
+  bit surplus = 1'b0;
+
   // Flits held and counts
   int held = 0;
   int unsigned received = 0;
@@ -26,6 +31,7 @@
 
   // Take flits
   always @(posedge clk) begin
+    edges = edges + 1;
     if (!rst_n) begin
       held = 0;
       received = 0;
@@ -47,8 +53,17 @@
   // Return credits
   always @(negedge clk) begin
     egress_credit = 1'b0;
-    if (extra_credits > 0) begin
+    surplus = 1'b0;
+    if (surplus_cycles.size() > 0 && surplus_cycles[0] <= edges) begin
+      bench_fail($sformatf("egress: surplus credit planned for cycle %0d at cycle %0d", surplus_cycles[0], edges));
+    end
+    if (surplus_cycles.size() > 0 && surplus_cycles[0] == edges + 1) begin
+      void'(surplus_cycles.pop_front());
+      egress_credit = 1'b1;
+      surplus = 1'b1;
+    end else if (extra_credits > 0) begin
       egress_credit = 1'b1;
+      surplus = 1'b1;
       extra_credits = extra_credits - 1;
     end else if (rst_n && !hold && held > 0 && $urandom_range(99) < return_percent) begin
       egress_credit = 1'b1;
diff -ruN a/tb/packer_tb.sv b/tb/packer_tb.sv
--- a/tb/packer_tb.sv
+++ b/tb/packer_tb.sv
@@ -186,7 +186,10 @@
   int unsigned stall_low = 0;
   int unsigned stall_high = 0;
   int unsigned bank_drops [BANKS] = '{default: 0};
-  logic [3:0] error_flags = '0;
+  logic [4:0] error_flags = '0;
+
+  // Surplus egress credits that the packer has counted and no ignored credit has yet made up
+  int surplus_counted = 0;
 
   // Observations
   int unsigned flits_seen = 0;
@@ -240,6 +243,7 @@
       bank_drops[bank] = 0;
     end
     error_flags = '0;
+    surplus_counted = 0;
 
     // Keep gathers already issued, since the controllers return them after the reset
     expand_gathers();
@@ -391,6 +395,27 @@
     count_flits = count_flits + 1;
   endfunction
 
+  // Model an egress credit. With no line in flight no release decision is
+  // pending, so the counter stands at the loaded limit less the flits held,
+  // plus the surplus credits counted and not yet made up, and a credit is
+  // ignored when that sum is the limit. In traffic the outcome of a surplus
+  // credit is left until the packer is idle again (see wait_quiet_body).
+  function automatic void model_credit();
+    int outstanding;
+    if (receiver.surplus && cycle - reset_rise_cycle < RESET_GRACE) begin
+      bench_fail($sformatf("surplus egress credit at cycle %0d, as the core may still be leaving reset", cycle));
+    end
+    outstanding = receiver.held + (receiver.surplus ? 0 : 1);
+    if (expect_lines.size() == 0 && outstanding == surplus_counted) begin
+      error_flags[4] = 1'b1;
+      if (!receiver.surplus) begin
+        surplus_counted = surplus_counted - 1;
+      end
+    end else if (receiver.surplus) begin
+      surplus_counted = surplus_counted + 1;
+    end
+  endfunction
+
   // Request a gather
   function automatic void gather_line(logic [LINE_BITS-1:0] line, logic [HALVES-1:0] mask, mapping_t map,
                                       int unsigned open_index);
@@ -553,6 +578,11 @@
         end
       end
 
+      // Egress credits
+      if (egress_credit) begin
+        model_credit();
+      end
+
       // Flit and release
       if (egress_valid !== release_valid || (egress_valid && egress_line !== release_line)) begin
         bench_fail($sformatf("egress_valid %b line %0d against release_valid %b line %0d, cycle %0d", egress_valid,
@@ -715,6 +745,12 @@
                              lane_queue[3].size(), open_queue.size(), expect_lines.size(), receiver.held));
       end
     end
+
+    // Every flit has its credit back, so each surplus credit counted has been made up by an ignored one
+    if (surplus_counted > 0) begin
+      error_flags[4] = 1'b1;
+      surplus_counted = 0;
+    end
     step(8);
   endtask
 
@@ -897,7 +933,7 @@
                       REG_STALL_CYCLES, REG_ERRORS};
     names = '{"ELEMENTS", "FLITS", "OPENS", "INGRESS_DROPS", "OPEN_DROPS", "TIMEOUTS", "STALL_CYCLES", "ERRORS"};
     expected = '{count_elements, count_flits, count_opens, count_ingress_drops, count_open_drops, count_timeouts,
-                 stall_low, {28'b0, error_flags}};
+                 stall_low, {27'b0, error_flags}};
     for (int bank = 0; bank < BANKS; bank++) begin
       batch_node.push_back(bank_node(bank));
       batch_address.push_back(REG_BANK_DROPS);
@@ -1165,6 +1201,16 @@
 
   task automatic power_up();
     int unsigned start;
+
+    // Start a later test of the same run from both resets and the register defaults
+    if (cycle > 0) begin
+      @(negedge ring_clk);
+      ring_defaults();
+      ring.discard();
+      loaded_lane_limit = QUEUE_DEPTH;
+      loaded_egress_limit = EGRESS_CREDITS_DEFAULT;
+      receiver.buffers = EGRESS_CREDITS_DEFAULT;
+    end
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
     repeat (5) @(negedge ring_clk);
@@ -1196,13 +1242,10 @@
 
   // Run
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("watchdog=%d", watchdog_cycles));
-    void'($urandom(seed));
-    $display("test %s, seed %0d", test_name, seed);
-    case (test_name)
+  // Run one test
+  task automatic run_test(string name);
+    $display("test %s, seed %0d", name, seed);
+    case (name)
       "workload": test_workload();
       "elements": test_elements();
       "errors": test_errors();
@@ -1214,8 +1257,29 @@
       "ring_reset": test_ring_reset();
       "both_resets": test_both_resets();
       "random": test_random();
-      default: bench_fail($sformatf("unknown test %s", test_name));
+      "surplus_credits": test_surplus_credits();
+      default: bench_fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // Run the tests named in +test, separated by commas, one after the other.
+  // Sign-off takes twelve runs at most, so errors and timeout share one run
+  // to make room for surplus_credits. Each test starts with power_up, which
+  // applies both resets again, so each makes the same checks as in a run of
+  // its own.
+  initial begin
+    int start;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("watchdog=%d", watchdog_cycles));
+    void'($urandom(seed));
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_test(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
     $display("BENCH PASS");
     $finish;
   end
diff -ruN a/tb/packer_tb_tests.svh b/tb/packer_tb_tests.svh
--- a/tb/packer_tb_tests.svh
+++ b/tb/packer_tb_tests.svh
@@ -1452,7 +1452,7 @@
         REG_LANE_CREDITS: expected = ring_lane_limit;
         REG_EGRESS_CREDITS: expected = ring_egress_limit;
         REG_TIMEOUT: expected = ring_timeout;
-        REG_ERRORS: expected = {28'b0, error_flags};
+        REG_ERRORS: expected = {27'b0, error_flags};
         REG_ELEMENTS: expected = count_elements;
         REG_FLITS: expected = count_flits;
         REG_OPENS: expected = count_opens;
@@ -1948,3 +1948,189 @@
     end
     check_loaded("random traffic");
   endtask
+
+  // Surplus egress credits
+
+  // Return one credit with no flit behind it in cycle at
+  function automatic void plan_surplus(int unsigned at);
+    receiver.surplus_cycles.push_back(at);
+  endfunction
+
+  // Compare an ERRORS read with the model, and the model's ERRORS[4] with the case
+  function automatic void compare_errors(string where, bit flag, logic [31:0] data);
+    if (error_flags[4] != flag) begin
+      bench_fail($sformatf("%s: the model sets ERRORS[4] to %0d against %0d", where, error_flags[4], flag));
+    end
+    if (data != {27'b0, error_flags}) begin
+      bench_fail($sformatf("%s: ERRORS reads %b, expected %b", where, data, error_flags));
+    end
+    $display("[%0d] %s: ERRORS reads %b", cycle, where, data[4:0]);
+  endfunction
+
+  // Read ERRORS two bridge rounds after the last event, so that the snapshot holds it
+  task automatic check_errors(string where, bit flag);
+    logic [31:0] data;
+    #(2 * BRIDGE_ROUND * RING_PERIOD_NS);
+    ring_read(0, REG_ERRORS, data);
+    compare_errors(where, flag, data);
+  endtask
+
+  // Hold flits at the receiver
+  task automatic hold_flits(string where, int count);
+    int unsigned first;
+    int unsigned start;
+    receiver.hold = 1'b1;
+    first = receiver.received;
+    for (int i = 0; i < count; i++) begin
+      void'(queue_line(16'h0003 << (2 * (i % BANKS)), MAP_RANDOM));
+    end
+    start = cycle;
+    while (receiver.received - first < count || expect_lines.size() > 0) begin
+      step(1);
+      if (cycle - start > 2000) begin
+        bench_fail($sformatf("%s: %0d of %0d flits held", where, receiver.received - first, count));
+      end
+    end
+  endtask
+
+  // Clear the flags and lower enable, then raise it with a write of MODE
+  // aligned to a bridge capture, as in the bridge timing phases. Return a
+  // surplus credit at clk edge offset after that capture, or none for an
+  // offset below 0, and read ERRORS two rounds later. Gives the edge after
+  // the capture at which the readies rose again.
+  task automatic load_with_surplus(string where, int offset, bit flag, output int rise);
+    logic [RING_BITS-1:0] request;
+    logic [RING_BITS-1:0] response;
+    logic [31:0] data;
+    int unsigned target;
+    int unsigned first_edge;
+    ring_write(0, REG_MODE, 32'h2);
+    target = next_capture(6);
+    ring.send_at(ring_frame(1'b1, 0, REG_MODE, 32'h1), target - 2);
+    ring.send_at(ring_frame(1'b0, 0, REG_ERRORS, 32'h0), target + 2 * BRIDGE_ROUND);
+    ring_model_write(0, REG_MODE, 32'h1);
+    first_edge = cycle_after(ring_edge_time(target));
+    if (offset >= 0) begin
+      plan_surplus(first_edge + offset);
+    end
+    wait_ready(where, 2000);
+    rise = int'(cycle - first_edge);
+    ring.wait_answers(2);
+    ring.take(request, response);
+    void'(check_answer(request, response));
+    ring.take(request, response);
+    data = check_answer(request, response);
+    compare_errors(where, flag, data);
+  endtask
+
+  task automatic test_surplus_credits();
+    localparam int LIMIT = 6;
+    localparam int LOWERED = 3;
+    logic [31:0] data;
+    int rise;
+    int calibrated;
+    string where;
+    power_up();
+    set_register(REG_EGRESS_CREDITS, LIMIT);
+    load_limits("configuration");
+
+    // Return one credit too many while flits are in flight
+    $display("[%0d] surplus credit in traffic", cycle);
+    start_traffic(100, MAP_RANDOM, '1);
+    step(60);
+    if (expect_lines.size() == 0) begin
+      bench_fail("surplus credit in traffic: no line in flight");
+    end
+    plan_surplus(cycle + 2);
+    finish_traffic("surplus credit in traffic");
+    check_counters("surplus credit in traffic");
+    check_egress_limit("surplus credit in traffic", LIMIT);
+
+    // Count a surplus credit below the limit, then ignore the last credit of the flits held
+    $display("[%0d] surplus credit with flits held", cycle);
+    ring_write(0, REG_MODE, 32'h3);
+    hold_flits("surplus credit with flits held", 3);
+    plan_surplus(cycle + 2);
+    step(4);
+    check_errors("surplus credit counted with three flits held", 1'b0);
+    receiver.hold = 1'b0;
+    wait_quiet("surplus credit with flits held", 2000);
+    check_errors("last credit of the flits held", 1'b1);
+    check_egress_limit("surplus credit with flits held", LIMIT);
+
+    // Clear the flag, then ignore a surplus credit at the limit
+    $display("[%0d] surplus credit at the limit", cycle);
+    ring_write(0, REG_MODE, 32'h3);
+    check_errors("counter clear", 1'b0);
+    plan_surplus(cycle + 2);
+    step(4);
+    check_errors("surplus credit at the limit", 1'b1);
+
+    // Lower the limit with flits held. Their credits count to the loaded
+    // limit until the next load.
+    $display("[%0d] egress credit limit lowered", cycle);
+    ring_write(0, REG_MODE, 32'h3);
+    hold_flits("egress credit limit lowered", LIMIT);
+    ring_write(0, REG_EGRESS_CREDITS, LOWERED);
+    receiver.hold = 1'b0;
+    wait_quiet("egress credit limit lowered", 2000);
+    check_errors("credits back after the limit was lowered", 1'b0);
+    check_egress_limit("lowered limit before the load", LIMIT);
+    load_limits("lowered limit");
+    check_egress_limit("lowered limit after the load", LOWERED);
+    plan_surplus(cycle + 2);
+    step(4);
+    check_errors("surplus credit at the lowered limit", 1'b1);
+
+    // Return a surplus credit at each clk edge from the one at which the
+    // core can apply enable to the rise of the readies, so that one meets
+    // the load
+    $display("[%0d] surplus credit around a load", cycle);
+    probe_bridge("surplus credit around a load");
+    load_with_surplus("load with no surplus credit", -1, 1'b0, calibrated);
+    for (int offset = 3; offset <= calibrated; offset++) begin
+      where = $sformatf("surplus credit at clk edge %0d after the capture, readies at %0d", offset, calibrated);
+      load_with_surplus(where, offset, 1'b1, rise);
+      if (rise != calibrated) begin
+        bench_fail($sformatf("%s: readies rose at clk edge %0d", where, rise));
+      end
+    end
+    check_egress_limit("after the loads", LOWERED);
+
+    // Ignore surplus credits while the core is in reset. A ring read in the
+    // reset returns the last snapshot, with the flag.
+    $display("[%0d] surplus credits during a core reset", cycle);
+    fork
+      core_reset(200);
+      begin
+        step(4);
+        for (int i = 0; i < 4; i++) begin
+          plan_surplus(cycle + 20 + 40 * i);
+        end
+        ring_read(0, REG_ERRORS, data);
+        if (!core_in_reset || data != 32'h10) begin
+          bench_fail($sformatf("ERRORS read during a core reset gives %b, expected the last snapshot 10000", data[4:0]));
+        end
+      end
+    join
+    loaded_egress_limit = ring_egress_limit;
+    receiver.buffers = loaded_egress_limit;
+    wait_ready("after the core reset", 3000);
+    check_errors("after the core reset", 1'b0);
+    check_egress_limit("after the core reset", loaded_egress_limit);
+
+    // Ignore a surplus credit after the core reset and before the first load
+    $display("[%0d] surplus credit before the first load", cycle);
+    fork
+      core_reset(CORE_RESET_MIN + 5);
+      begin
+        @(posedge rst_n);
+        @(negedge clk);
+        plan_surplus(reset_rise_cycle + 5);
+      end
+    join
+    wait_ready("surplus credit before the first load", 3000);
+    check_errors("surplus credit before the first load", 1'b1);
+    check_egress_limit("surplus credit before the first load", loaded_egress_limit);
+    check_counters("surplus credits");
+  endtask
--- a/design.json
+++ b/design.json
@@ -69,8 +69,7 @@
     "plusargs": [
       "+test=workload",
       "+test=elements",
-      "+test=errors",
-      "+test=timeout",
+      "+test=errors,timeout",
       "+test=full",
       "+test=credits",
       "+test=ring",
@@ -78,7 +77,8 @@
       "+test=ring_reset",
       "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7",
       "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
-      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
+      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
+      "+test=surplus_credits"
     ]
   },
   "spec": "doc/interface.rst",
