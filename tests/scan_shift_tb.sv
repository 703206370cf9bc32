// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Shift at 10 ns with scan_en held high
  localparam int EXTRA = 64;
  localparam realtime HALF = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

  `include "scan_chains_design.svh"

  logic [WIDTH-1:0] sent [$];
  logic [WIDTH-1:0] seen [$];
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [WIDTH-1:0] next_pattern();
    logic [WIDTH-1:0] pattern;
    for (int i = 0; i < WIDTH; i++) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      pattern[i] = random_state[32];
    end
    return pattern;
  endfunction

  // Count the cycles in which a chain output differs from its input delayed and maybe inverted
  function automatic int mismatches(int chain, int delay, bit invert, output int first);
    int count = 0;
    first = -1;
    for (int t = delay; t < seen.size(); t++) begin
      if (seen[t][chain] !== (sent[t - delay][chain] ^ invert)) begin
        if (first < 0) first = t;
        count++;
      end
    end
    return count;
  endfunction

  // Look for any delay and polarity that explain the output, for the report
  function automatic string explain(int chain);
    int first;
    for (int delay = 0; delay + EXTRA <= seen.size(); delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (mismatches(chain, delay, invert[0], first) == 0) begin
          return $sformatf("output matches a delay of %0d with%0s inversion", delay, invert ? "" : "out");
        end
      end
    end
    return "output matches no delay and polarity";
  endfunction

  // Shift one clock domain and check its chains
  task automatic shift(bit ring, ref int passed, ref int failed);
    int cycles = 0;
    int first;
    int count;
    string name = ring ? "ring_clk" : "clk";
    for (int i = 0; i < WIDTH; i++) begin
      if (cycles < LENGTH[i] + EXTRA) cycles = LENGTH[i] + EXTRA;
    end
    $display("scan shift: shifting %0d cycles on %s", cycles, name);
    sent.delete();
    seen.delete();
    for (int t = 0; t < cycles; t++) begin
      scan_in = next_pattern();
      #(HALF - 1.0);
      sent.push_back(scan_in);
      seen.push_back(scan_out);
      #1.0;
      if (ring) ring_clk = 1'b1;
      else clk = 1'b1;
      #HALF;
      ring_clk = 1'b0;
      clk = 1'b0;
    end

    for (int i = 0; i < WIDTH; i++) begin
      if (RING[i] != ring) begin
        // A chain of the other domain must hold still
        if (LENGTH[i] > 0) begin
          count = 0;
          for (int t = 1; t < seen.size(); t++) count += (seen[t][i] !== seen[0][i]);
          if (count == 0 && !$isunknown(seen[0][i])) begin
            $display("PASS chain %0d holds while %s shifts", i, name);
            passed++;
          end else begin
            $display("FAIL chain %0d changes %0d times while %s shifts", i, count, name);
            failed++;
          end
        end
      end else if (LENGTH[i] < 0) begin
        $display("FAIL chain %0d shift on %s: no expected length, %s", i, name, explain(i));
        failed++;
      end else begin
        count = mismatches(i, LENGTH[i], INVERT[i], first);
        if (count == 0) begin
          $display("PASS chain %0d shift on %s: %0d bits compared at a delay of %0d cycles, %0s",
                   i, name, seen.size() - LENGTH[i], LENGTH[i], INVERT[i] ? "inverted" : "not inverted");
          passed++;
        end else begin
          $display("FAIL chain %0d shift on %s: %0d of %0d bits wrong from cycle %0d, expected delay %0d %0s, %s",
                   i, name, count, seen.size() - LENGTH[i], first, LENGTH[i],
                   INVERT[i] ? "inverted" : "not inverted", explain(i));
          failed++;
        end
      end
    end
  endtask

  initial begin
    int passed = 0;
    int failed = 0;
    shift(1'b0, passed, failed);
    shift(1'b1, passed, failed);
    $display("scan shift: simulation done, %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
