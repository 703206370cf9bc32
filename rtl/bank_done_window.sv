// Bank done window

module bank_done_window
  import packer_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LINES-1:0]     done,
  input  logic [LINE_BITS-1:0] head,
  output logic [WINDOW-1:0]    done_window
);

  logic [2*LINES-1:0] rotated;

  // Rotate the done bits to the head, high head bits first, so that each stage keeps only the bits the window still needs
  always_comb begin
    rotated = {done, done};
    for (int stage = LINE_BITS - 1; stage >= 0; stage--) begin
      if (head[stage]) begin
        rotated = rotated >> (1 << stage);
      end
    end
  end

  // Register the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_window <= '0;
    end else begin
      done_window <= rotated[WINDOW-1:0];
    end
  end

endmodule
