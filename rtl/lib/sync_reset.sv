// Reset synchronizer

module sync_reset (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic meta;

  // Sample the raw level; no ASAP7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    meta <= raw_rst_n;
    rst_n <= meta;
  end

endmodule
