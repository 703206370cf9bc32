// Bank lane queue

module bank_lane_queue
  import packer_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 lane_valid,
  input  logic [LINE_BITS-1:0] lane_line,
  input  logic [1:0]           lane_mask,
  input  logic [WORD_BITS-1:0] lane_data,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [LANE_BITS-1:0] head_entry,
  output logic                 full,
  output logic                 lane_credit
);

  logic pin_valid;
  logic [LANE_BITS-1:0] pin_entry;
  logic [QUEUE_PTR_BITS-1:0] write_pointer;
  logic [QUEUE_PTR_BITS-1:0] read_pointer;
  logic [CREDIT_BITS-1:0] count;
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic [LANE_BITS-1:0] entry [QUEUE_DEPTH];

  // Register the lane pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_entry <= {lane_line, lane_mask, lane_data};
  end

  // Write the entry behind its own clock gate
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : slot
    logic [LANE_BITS-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(pin_valid && write_pointer == QUEUE_PTR_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= pin_entry;
    end

    assign entry[e] = stored;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (pin_valid) begin
        write_pointer <= (write_pointer == QUEUE_PTR_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == QUEUE_PTR_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + CREDIT_BITS'(pin_valid) - CREDIT_BITS'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_entry = entry[read_pointer];
  assign full = count == CREDIT_BITS'(QUEUE_DEPTH);

  // Return one credit per element that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= 1'b0;
    end else begin
      lane_credit <= pop;
    end
  end

  // Check the credit protocol once the reset has been low for eight cycles. A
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
      assert (!(pin_valid && full));
      assert (!(pop && !head_valid));
    end
  end
`endif

endmodule
