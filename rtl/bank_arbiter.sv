// Bank lane arbiter

module bank_arbiter
  import packer_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] request,
  output logic [LANES-1:0] grant,
  output logic [1:0]       winner
);

  logic [1:0] last_winner;
  logic [1:0] candidate;

  // Pick the first requester after the last winner
  always_comb begin
    grant = '0;
    winner = last_winner;
    for (int offset = LANES; offset >= 1; offset--) begin
      candidate = last_winner + 2'(offset);
      if (request[candidate]) begin
        winner = candidate;
      end
    end
    if (request != '0) begin
      grant[winner] = 1'b1;
    end
  end

  // Rotate the priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= 2'(LANES - 1);
    end else if (request != '0) begin
      last_winner <= winner;
    end
  end

endmodule
