// Egress receiver with flit buffers

module egress_receiver
  import packer_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic egress_valid,
  output logic egress_credit
);

  // Behaviour
  int buffers = 32;
  int return_percent = 100;
  bit hold = 1'b0;
  int extra_credits = 0;

  // Flits held and counts
  int held = 0;
  int unsigned received = 0;
  int unsigned returned = 0;

  initial begin
    egress_credit = 1'b0;
  end

  // Take flits
  always @(posedge clk) begin
    if (!rst_n) begin
      held = 0;
      received = 0;
      returned = 0;
    end else begin
      if (egress_credit) begin
        returned = returned + 1;
      end
      if (egress_valid) begin
        if (held >= buffers) begin
          bench_fail($sformatf("egress: flit %0d arrived with all %0d buffers full", received, buffers));
        end
        held = held + 1;
        received = received + 1;
      end
    end
  end

  // Return credits
  always @(negedge clk) begin
    egress_credit = 1'b0;
    if (extra_credits > 0) begin
      egress_credit = 1'b1;
      extra_credits = extra_credits - 1;
    end else if (rst_n && !hold && held > 0 && $urandom_range(99) < return_percent) begin
      egress_credit = 1'b1;
      held = held - 1;
    end
  end

endmodule
