// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  // Clocks and reset lengths at their minimum
  localparam realtime CLK_HALF = 0.4444;
  localparam realtime RING_HALF = 2.5;
  localparam int RESET_CYCLES = 11;
  localparam int RING_RESET_CYCLES = 5;
  localparam int RUN_CYCLES = 700;

  // The bank takes its resets already synchronized and registers them once.
  // At the top a reset takes up to three edges through the synchronizer, two
  // distribution registers and the bank pin register, six cycles in all.
`ifdef BANK
  localparam int LATENCY = 1;
  localparam int CLK_CONTROLS = 6;
  localparam int RING_CONTROLS = 1;
`else
  localparam int LATENCY = 6;
  localparam int CLK_CONTROLS = 7;
  localparam int RING_CONTROLS = 2;
`endif

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [43:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [43:0] ring_out_data;
  wire [CLK_CONTROLS-1:0] clk_controls;
  wire [RING_CONTROLS-1:0] ring_controls;
  string clk_names [CLK_CONTROLS];
  string ring_names [RING_CONTROLS];

  always #CLK_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

`ifdef BANK
  // Bank inputs
  logic [3:0] lane_valid = '0;
  logic [7:0] lane_line [4];
  logic [1:0] lane_mask [4];
  logic [63:0] lane_data [4];
  wire [3:0] lane_credit;
  logic open_valid = 1'b0;
  logic [7:0] open_line = '0;
  logic [1:0] open_mask = '0;
  logic read_valid = 1'b0;
  logic [7:0] read_line = '0;
  wire [7:0] done_window;
  wire word_valid;
  wire [63:0] word_data;
  wire [5:0] scan_out;

  bank dut (
    .clk, .ring_clk, .rst_n, .ring_rst_n,
    .lane0_valid(lane_valid[0]), .lane0_line(lane_line[0]), .lane0_mask(lane_mask[0]),
    .lane0_data(lane_data[0]), .lane0_credit(lane_credit[0]),
    .lane1_valid(lane_valid[1]), .lane1_line(lane_line[1]), .lane1_mask(lane_mask[1]),
    .lane1_data(lane_data[1]), .lane1_credit(lane_credit[1]),
    .lane2_valid(lane_valid[2]), .lane2_line(lane_line[2]), .lane2_mask(lane_mask[2]),
    .lane2_data(lane_data[2]), .lane2_credit(lane_credit[2]),
    .lane3_valid(lane_valid[3]), .lane3_line(lane_line[3]), .lane3_mask(lane_mask[3]),
    .lane3_data(lane_data[3]), .lane3_credit(lane_credit[3]),
    .open_valid, .open_line, .open_mask, .read_valid, .read_line,
    .done_window, .word_valid, .word_data,
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .scan_en(1'b0), .scan_in(6'b0), .scan_out
  );

  assign clk_controls = {word_valid, lane_credit, ^done_window};
  assign ring_controls = ring_out_valid;
  initial begin
    for (int i = 0; i < 4; i++) begin
      lane_line[i] = '0;
      lane_mask[i] = '0;
      lane_data[i] = '0;
    end
    clk_names[0] = "done_window";
    clk_names[1] = "lane0_credit";
    clk_names[2] = "lane1_credit";
    clk_names[3] = "lane2_credit";
    clk_names[4] = "lane3_credit";
    clk_names[5] = "word_valid";
    ring_names[0] = "ring_out_valid";
  end
`else
  // Top inputs
  logic [3:0] ingress_valid = '0;
  logic [255:0] ingress_data [4];
  logic [15:0] ingress_tag [4];
  wire [3:0] ingress_ready;
  logic open_valid = 1'b0;
  logic [7:0] open_line = '0;
  logic [15:0] open_mask = '0;
  wire open_ready;
  wire release_valid;
  wire [7:0] release_line;
  wire egress_valid;
  wire [7:0] egress_line;
  wire [511:0] egress_data;
  logic egress_credit = 1'b0;
  wire ring_in_ready;
  wire [52:0] scan_out;

  packer dut (
    .clk, .ring_clk, .rst_n, .ring_rst_n,
    .ingress0_valid(ingress_valid[0]), .ingress0_ready(ingress_ready[0]),
    .ingress0_data(ingress_data[0]), .ingress0_tag(ingress_tag[0]),
    .ingress1_valid(ingress_valid[1]), .ingress1_ready(ingress_ready[1]),
    .ingress1_data(ingress_data[1]), .ingress1_tag(ingress_tag[1]),
    .ingress2_valid(ingress_valid[2]), .ingress2_ready(ingress_ready[2]),
    .ingress2_data(ingress_data[2]), .ingress2_tag(ingress_tag[2]),
    .ingress3_valid(ingress_valid[3]), .ingress3_ready(ingress_ready[3]),
    .ingress3_data(ingress_data[3]), .ingress3_tag(ingress_tag[3]),
    .open_valid, .open_ready, .open_line, .open_mask,
    .release_valid, .release_line, .egress_valid, .egress_line, .egress_data, .egress_credit,
    .ring_in_valid, .ring_in_data, .ring_in_ready, .ring_out_valid, .ring_out_data,
    .scan_en(1'b0), .scan_in(53'b0), .scan_out
  );

  assign clk_controls = {egress_valid, release_valid, open_ready, ingress_ready};
  assign ring_controls = {ring_in_ready, ring_out_valid};
  initial begin
    for (int i = 0; i < 4; i++) begin
      ingress_data[i] = '0;
      ingress_tag[i] = '0;
    end
    clk_names[0] = "ingress0_ready";
    clk_names[1] = "ingress1_ready";
    clk_names[2] = "ingress2_ready";
    clk_names[3] = "ingress3_ready";
    clk_names[4] = "open_ready";
    clk_names[5] = "release_valid";
    clk_names[6] = "egress_valid";
    ring_names[0] = "ring_out_valid";
    ring_names[1] = "ring_in_ready";
  end
`endif

  // Count unknown control outputs from the end of reset plus its latency
  int clk_cycle = 0;
  int ring_cycle = 0;
  int clk_unknown [CLK_CONTROLS];
  int ring_unknown [RING_CONTROLS];
  int clk_checked = 0;
  int ring_checked = 0;

  initial begin
    for (int i = 0; i < CLK_CONTROLS; i++) clk_unknown[i] = 0;
    for (int i = 0; i < RING_CONTROLS; i++) ring_unknown[i] = 0;
  end

  always @(negedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (clk_cycle == RESET_CYCLES + LATENCY) begin
      $display("four state: checking from clk cycle %0d and ring_clk cycle %0d", clk_cycle, RING_RESET_CYCLES + LATENCY);
    end
    if (clk_cycle >= RESET_CYCLES + LATENCY) begin
      clk_checked <= clk_checked + 1;
      for (int i = 0; i < CLK_CONTROLS; i++) begin
        if (clk_controls[i] !== 1'b0 && clk_controls[i] !== 1'b1) begin
          if (clk_unknown[i] < 3) $display("four state: %s is %b in clk cycle %0d", clk_names[i], clk_controls[i], clk_cycle);
          clk_unknown[i]++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_cycle >= RING_RESET_CYCLES + LATENCY) begin
      ring_checked <= ring_checked + 1;
      for (int i = 0; i < RING_CONTROLS; i++) begin
        if (ring_controls[i] !== 1'b0 && ring_controls[i] !== 1'b1) begin
          if (ring_unknown[i] < 3) $display("four state: %s is %b in ring_clk cycle %0d", ring_names[i], ring_controls[i], ring_cycle);
          ring_unknown[i]++;
        end
      end
    end
  end

  // Release both resets after their minimum lengths
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("four state: rst_n released after %0d clk cycles", RESET_CYCLES);
  end
  initial begin
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("four state: ring_rst_n released after %0d ring_clk cycles", RING_RESET_CYCLES);
  end

  // Read one ring register once the ring takes frames
  int frames_out = 0;
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) frames_out++;
  end
  initial begin
    wait (rst_n && ring_rst_n);
    repeat (8) @(negedge ring_clk);
`ifndef BANK
    while (ring_in_ready !== 1'b1) @(negedge ring_clk);
`endif
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b0, 4'd0, 6'h00, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    $display("four state: ring read of node 0 address 0 sent");
  end

  int opens = 0;
  int elements = 0;
  int words = 0;

`ifdef BANK
  // Open four lines, write both halves of each from the lanes and read them back
  initial begin
    wait (rst_n);
    repeat (LATENCY + 4) @(negedge clk);
    for (int line = 0; line < 4; line++) begin
      open_valid = 1'b1;
      open_line = line;
      open_mask = 2'b11;
      opens++;
      @(negedge clk);
    end
    open_valid = 1'b0;
    for (int line = 0; line < 4; line++) begin
      lane_valid = '0;
      lane_valid[line] = 1'b1;
      lane_line[line] = line;
      lane_mask[line] = 2'b11;
      lane_data[line] = {32'(line + 1), 32'h5a5a_5a5a};
      elements++;
      @(negedge clk);
    end
    lane_valid = '0;
    repeat (20) @(negedge clk);
    for (int line = 0; line < 4; line++) begin
      read_valid = 1'b1;
      read_line = line;
      @(negedge clk);
    end
    read_valid = 1'b0;
  end
  always @(negedge clk) if (word_valid === 1'b1) words++;
`else
  // Open eight lines and fill each with eight 8-byte elements, halves 2p and
  // 2p + 8 on port p. Inputs change at the falling edge, where a high ready
  // holds until the rising edge that takes the transfer.
  int next_open = 0;
  int sent [4];
  initial for (int port = 0; port < 4; port++) sent[port] = 0;

  always @(negedge clk) begin
    open_valid = rst_n && clk_cycle > RESET_CYCLES + LATENCY && next_open < 8;
    open_line = next_open;
    open_mask = 16'hffff;
    if (open_valid && open_ready === 1'b1) begin
      opens++;
      next_open++;
    end

    for (int port = 0; port < 4; port++) begin
      ingress_valid[port] = sent[port] < 2 * opens;
      ingress_tag[port] = {8'(sent[port] / 2), 1'b1, 3'd0, 4'(2 * port + 8 * (sent[port] % 2))};
      ingress_data[port] = {8{32'h1234_0000 + port}};
      if (ingress_valid[port] && ingress_ready[port] === 1'b1) begin
        sent[port]++;
        elements++;
      end
    end

    egress_credit = egress_valid === 1'b1;
    if (egress_valid === 1'b1) words++;
  end
`endif

  // Report each control output
  initial begin
    int failed;
    int passed;
    failed = 0;
    passed = 0;
    wait (rst_n);
    repeat (RUN_CYCLES) @(negedge clk);
    for (int i = 0; i < CLK_CONTROLS; i++) begin
      if (clk_unknown[i] == 0) begin
        $display("PASS %s known in %0d clk cycles", clk_names[i], clk_checked);
        passed++;
      end else begin
        $display("FAIL %s unknown in %0d of %0d clk cycles", clk_names[i], clk_unknown[i], clk_checked);
        failed++;
      end
    end
    for (int i = 0; i < RING_CONTROLS; i++) begin
      if (ring_unknown[i] == 0) begin
        $display("PASS %s known in %0d ring_clk cycles", ring_names[i], ring_checked);
        passed++;
      end else begin
        $display("FAIL %s unknown in %0d of %0d ring_clk cycles", ring_names[i], ring_unknown[i], ring_checked);
        failed++;
      end
    end

    // Make sure traffic ran, so the outputs were seen moving
    if (opens > 0 && elements > 0 && words > 0 && frames_out > 0) begin
      $display("PASS traffic ran: %0d opens, %0d elements, %0d words or flits, %0d ring frames out",
               opens, elements, words, frames_out);
      passed++;
    end else begin
      $display("FAIL traffic did not run: %0d opens, %0d elements, %0d words or flits, %0d ring frames out",
               opens, elements, words, frames_out);
      failed++;
    end
    $display("four state: simulation done, %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
