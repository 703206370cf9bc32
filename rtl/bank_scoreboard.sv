// Bank scoreboard

module bank_scoreboard
  import packer_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 open_valid,
  input  logic [LINE_BITS-1:0] open_line,
  input  logic [1:0]           open_mask,
  input  logic                 clear_valid,
  input  logic [LINE_BITS-1:0] clear_line,
  input  logic                 write_valid,
  input  logic [LINE_BITS-1:0] write_line,
  input  logic [1:0]           write_mask,
  input  logic [LINE_BITS-1:0] lookup_open_line,
  input  logic [LINE_BITS-1:0] lookup_expected_line,
  input  logic [LINE_BITS-1:0] lookup_written_line,
  output logic                 lookup_open,
  output logic [1:0]           lookup_expected,
  output logic [1:0]           lookup_written,
  input  logic [LINE_BITS-1:0] capture_line,
  output logic                 capture_open,
  output logic [1:0]           capture_written,
  output logic [LINES-1:0]     done
);

  logic pin_valid;
  logic [LINE_BITS-1:0] pin_line;
  logic [1:0] pin_mask;
  logic [LINES-1:0] open_hit;
  logic [LINES-1:0] clear_hit;
  logic [LINES-1:0] write_hit;
  logic [LINES-1:0] line_open;
  logic [LINES-1:0][1:0] expected;
  logic [LINES-1:0][1:0] written;

  // Register the open pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= open_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_line <= open_line;
    pin_mask <= open_mask;
  end

  // Decode the three update lines
  assign open_hit = pin_valid ? LINES'(1) << pin_line : '0;
  assign clear_hit = clear_valid ? LINES'(1) << clear_line : '0;
  assign write_hit = write_valid ? LINES'(1) << write_line : '0;

  // Update the open bits
  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (!rst_n) begin
        line_open[line] <= 1'b0;
      end else if (clear_hit[line]) begin
        line_open[line] <= 1'b0;
      end else if (open_hit[line]) begin
        line_open[line] <= 1'b1;
      end
    end
  end

  // Update the expected and written halves
  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (open_hit[line]) begin
        expected[line] <= pin_mask;
      end
      if (clear_hit[line] || open_hit[line]) begin
        written[line] <= 2'b00;
      end else if (write_hit[line]) begin
        written[line] <= written[line] | write_mask;
      end
    end
  end

  // Look up the write and read lines
  assign lookup_open = line_open[lookup_open_line];
  assign lookup_expected = expected[lookup_expected_line];
  assign lookup_written = written[lookup_written_line];
  assign capture_open = line_open[capture_line];
  assign capture_written = written[capture_line];

  // Mark the lines with every expected half written
  for (genvar line = 0; line < LINES; line++) begin : status
    assign done[line] = line_open[line] && (expected[line] & ~written[line]) == 2'b00;
  end

  // Check the line protocol once the reset has been low for eight cycles. A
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
      assert (!(pin_valid && clear_valid && pin_line == clear_line));
      assert (!(pin_valid && line_open[pin_line]));
      assert ((write_hit & ~line_open) == '0);
      assert ((write_hit & clear_hit) == '0);
    end
  end
`endif

endmodule
