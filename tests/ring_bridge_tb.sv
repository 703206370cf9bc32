// Ring bridge testbench

`timescale 1ns / 1ps

module ring_bridge_tb;

  localparam int DOWN_BITS = 8;
  localparam int UP_BITS = 8;
  localparam int ROUNDS = 400;

  // Clocks at the packer's periods, the ring clock at an odd offset
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #0.444 clk = ~clk;

  initial begin
    #1.317;
    forever #2.5 ring_clk = ~ring_clk;
  end

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [DOWN_BITS-1:0] down_data = '0;
  logic [UP_BITS-1:0] up_data = '0;
  logic [UP_BITS-1:0] up_data_ring;
  logic up_strobe;
  logic [DOWN_BITS-1:0] down_data_core;
  logic down_strobe;
  logic configured;

  ring_bridge #(
    .DOWN_BITS(DOWN_BITS),
    .UP_BITS(UP_BITS)
  ) dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .down_data(down_data),
    .up_data_ring(up_data_ring),
    .up_strobe(up_strobe),
    .up_data(up_data),
    .down_data_core(down_data_core),
    .down_strobe(down_strobe),
    .configured(configured)
  );

  int passed = 0;
  int failed = 0;
  bit matching = 1'b0;
  int unsigned captures = 0;
  int unsigned strobes = 0;
  int unsigned changes_without_strobe = 0;
  int unsigned wrong_values = 0;
  int unsigned loads_without_capture = 0;
  logic [DOWN_BITS-1:0] captured [$];
  logic [DOWN_BITS-1:0] last_core;
  logic [UP_BITS-1:0] last_ring;

  // Change the ring values in every ring cycle and count the captures
  bit strobe_seen = 1'b0;
  bit ring_reset_seen = 1'b0;

  always @(posedge ring_clk) begin
    strobe_seen <= ring_rst_n && up_strobe;
    ring_reset_seen <= !ring_rst_n;
    if (ring_rst_n && up_strobe) begin
      captures++;
      if (matching) begin
        captured.push_back(down_data);
      end
    end
  end

  // The ring side loads the snapshot only at a capture
  always @(negedge ring_clk) begin
    down_data = DOWN_BITS'($urandom);
    if (up_data_ring !== last_ring && !strobe_seen && !ring_reset_seen) begin
      loads_without_capture++;
      if (loads_without_capture <= 3) begin
        $display("FAIL up_data_ring changed to %h with no capture at %0.3f ns", up_data_ring, $realtime);
      end
    end
    last_ring = up_data_ring;
  end

  // The core copies the hold register once per acknowledge, in the cycle that
  // raises down_strobe, and the copy is the value of the matching capture
  always @(negedge clk) begin
    up_data = up_data + 1'b1;
    if (down_data_core !== last_core && !down_strobe) begin
      changes_without_strobe++;
      if (changes_without_strobe <= 3) begin
        $display("FAIL down_data_core changed to %h with down_strobe low at %0.3f ns", down_data_core, $realtime);
      end
    end
    if (down_strobe) begin
      strobes++;
      if (matching) begin
        if (captured.size() == 0 || captured[0] !== down_data_core) begin
          wrong_values++;
          if (wrong_values <= 3) begin
            $display("FAIL down_data_core %h at a strobe, the ring side took %h", down_data_core,
                     captured.size() == 0 ? 'x : captured[0]);
          end
        end
        if (captured.size() > 0) begin
          void'(captured.pop_front());
        end
      end
    end
    last_core = down_data_core;
  end

  // Wait until just after a strobe, which the next capture follows by more
  // than a ring_clk cycle
  task automatic wait_strobe();
    do begin
      @(negedge clk);
    end while (!down_strobe);
    @(posedge clk);
  endtask

  // Report one check
  task automatic report(bit ok, string text);
    if (ok) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  initial begin
    int unsigned start_captures;
    int unsigned start_strobes;

    // Reset both sides at their minimum lengths
    fork
      begin
        repeat (11) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    $display("ring bridge: out of reset");

    // Match every strobe to its capture, from one strobe to another
    wait_strobe();
    matching = 1'b1;
    start_captures = captures;
    start_strobes = strobes;
    repeat (ROUNDS * 6) @(posedge ring_clk);
    wait_strobe();
    matching = 1'b0;
    $display("ring bridge: %0d captures and %0d strobes", captures - start_captures, strobes - start_strobes);
    report(captures - start_captures == strobes - start_strobes && captures - start_captures >= ROUNDS,
           $sformatf("one strobe per capture over %0d rounds", ROUNDS));
    report(wrong_values == 0, "each strobe carries the value of its capture");

    // Reset each side at random times, at least at its minimum length
    for (int i = 0; i < 40; i++) begin
      repeat ($urandom_range(40, 1)) @(negedge clk);
      if (i % 2 == 0) begin
        rst_n = 1'b0;
        repeat ($urandom_range(14, 11)) @(negedge clk);
        rst_n = 1'b1;
      end else begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat ($urandom_range(7, 5)) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    end
    repeat (400) @(posedge clk);
    report(configured, "the core is configured again after the resets");
    report(changes_without_strobe == 0, "down_data_core changes only with down_strobe, resets included");
    report(loads_without_capture == 0, "up_data_ring changes only at a capture or a ring reset");
    $display("ring bridge: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $display("FAIL watchdog");
    $display("ring bridge: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
