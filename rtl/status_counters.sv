// Top status counters and error flags

module status_counters import packer_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic [LANES-1:0]           element_passed,
  input  logic [LANES-1:0]           element_misaligned,
  input  logic [LANES-1:0]           element_not_open,
  input  logic                       open_accepted,
  input  logic                       open_dropped,
  input  logic                       flit,
  input  logic                       timeout_release,
  input  logic                       stall,
  output logic [TOP_STATUS_BITS-1:0] status
);

  logic [LANES-1:0] passed_seen;
  logic [LANES-1:0] misaligned_seen;
  logic [LANES-1:0] not_open_seen;
  logic open_accepted_seen;
  logic open_dropped_seen;
  logic flit_seen;
  logic timeout_seen;
  logic stall_seen;
  logic [2:0] passed_count;
  logic [2:0] dropped_count;
  logic [TOP_ERROR_FLAGS-1:0] errors;
  logic [31:0] elements;
  logic [31:0] flits;
  logic [31:0] opens;
  logic [31:0] ingress_drops;
  logic [31:0] open_drops;
  logic [31:0] timeouts;
  logic [31:0] stall_cycles;

  // Register the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_seen <= '0;
      misaligned_seen <= '0;
      not_open_seen <= '0;
      open_accepted_seen <= 1'b0;
      open_dropped_seen <= 1'b0;
      flit_seen <= 1'b0;
      timeout_seen <= 1'b0;
      stall_seen <= 1'b0;
    end else begin
      passed_seen <= element_passed;
      misaligned_seen <= element_misaligned;
      not_open_seen <= element_not_open;
      open_accepted_seen <= open_accepted;
      open_dropped_seen <= open_dropped;
      flit_seen <= flit;
      timeout_seen <= timeout_release;
      stall_seen <= stall;
    end
  end

  // Add the ingress events
  always_comb begin
    passed_count = '0;
    dropped_count = '0;
    for (int n = 0; n < LANES; n++) begin
      passed_count = passed_count + 3'(passed_seen[n]);
      dropped_count = dropped_count + 3'(misaligned_seen[n] || not_open_seen[n]);
    end
  end

  // Count and clear
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      errors <= '0;
      elements <= '0;
      flits <= '0;
      opens <= '0;
      ingress_drops <= '0;
      open_drops <= '0;
      timeouts <= '0;
      stall_cycles <= '0;
    end else begin
      errors <= errors | {timeout_seen, open_dropped_seen, |not_open_seen, |misaligned_seen};
      elements <= elements + 32'(passed_count);
      flits <= flits + 32'(flit_seen);
      opens <= opens + 32'(open_accepted_seen);
      ingress_drops <= ingress_drops + 32'(dropped_count);
      open_drops <= open_drops + 32'(open_dropped_seen);
      timeouts <= timeouts + 32'(timeout_seen);
      stall_cycles <= stall_cycles + 32'(stall_seen);
    end
  end

  // Publish in register order
  assign status = {stall_cycles, timeouts, open_drops, ingress_drops, opens, flits, elements, errors};

endmodule
