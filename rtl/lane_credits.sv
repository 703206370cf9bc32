// Lane credit counters

module lane_credits import packer_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BANKS-1:0]       bank_credit,
  input  logic [BANKS-1:0]       lane_load,
  input  logic                   load,
  input  logic [CREDIT_BITS-1:0] load_limit,
  input  logic [CREDIT_BITS-1:0] limit,
  output logic [BANKS-1:0]       credit_available,
  output logic                   full
);

  logic [BANKS-1:0] credit_pin;
  logic [CREDIT_BITS-1:0] count [BANKS];
  logic [BANKS-1:0] at_limit;

  // Register the credit pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pin <= '0;
    end else begin
      credit_pin <= bank_credit;
    end
  end

  // Count credits per bank
  for (genvar b = 0; b < BANKS; b++) begin : bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[b] <= '0;
      end else if (load) begin
        count[b] <= load_limit;
      end else begin
        count[b] <= count[b] - CREDIT_BITS'(lane_load[b]) + CREDIT_BITS'(credit_pin[b]);
      end
    end

    assign credit_available[b] = count[b] != '0;
    assign at_limit[b] = count[b] == limit;

    // Check the counter range once the reset has been low for eight cycles. A
    // netlist simulation starts every flop at a random value, the reset
    // synchronizers' too, so the reset can pulse before the real one arrives.
`ifndef SYNTHESIS
    logic reset_seen = 1'b0;
    int unsigned reset_cycles = 0;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        reset_cycles <= 0;
      end else begin
        reset_cycles <= reset_cycles + 1;
      end
      if (!rst_n && reset_cycles >= 7) begin
        reset_seen <= 1'b1;
      end
      if (rst_n && reset_seen) begin
        assert (!(lane_load[b] && count[b] == '0));
        assert (count[b] <= limit);
        assert (!(credit_pin[b] && !lane_load[b] && count[b] == limit));
      end
    end
`endif
  end

  assign full = &at_limit;

  // Check the queue depth
  always_ff @(posedge clk) begin
    assert (QUEUE_DEPTH >= CREDIT_ROUND_TRIP);
  end

endmodule
