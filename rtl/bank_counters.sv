// Bank event counters

module bank_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        element_drop,
  input  logic        write_drop,
  input  logic        queue_full,
  input  logic        clear_drops,
  input  logic        clear_full_cycles,
  output logic [31:0] drops,
  output logic [31:0] full_cycles
);

  logic element_drop_seen;
  logic write_drop_seen;
  logic queue_full_seen;

  // Register the events away from the scoreboard lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_drop_seen <= 1'b0;
      write_drop_seen <= 1'b0;
      queue_full_seen <= 1'b0;
    end else begin
      element_drop_seen <= element_drop;
      write_drop_seen <= write_drop;
      queue_full_seen <= queue_full;
    end
  end

  // Count drops
  always_ff @(posedge clk) begin
    if (!rst_n || clear_drops) begin
      drops <= '0;
    end else begin
      drops <= drops + 32'(element_drop_seen) + 32'(write_drop_seen);
    end
  end

  // Count cycles with a full queue
  always_ff @(posedge clk) begin
    if (!rst_n || clear_full_cycles) begin
      full_cycles <= '0;
    end else begin
      full_cycles <= full_cycles + 32'(queue_full_seen);
    end
  end

endmodule
