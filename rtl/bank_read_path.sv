// Bank read path

module bank_read_path
  import packer_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 read_valid,
  input  logic [LINE_BITS-1:0] read_line,
  output logic                 pin_valid,
  output logic [LINE_BITS-1:0] pin_line,
  input  logic                 capture_open,
  input  logic [1:0]           capture_written,
  input  logic [1:0]           blocked_mask,
  input  logic [WORD_BITS-1:0] memory_data,
  output logic [LINE_BITS-1:0] head,
  output logic                 word_valid,
  output logic [WORD_BITS-1:0] word_data
);

  logic r1_valid;
  logic [1:0] r1_halves;

  // Register the read pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_line <= read_line;
  end

  // Move the head past the line read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (pin_valid) begin
      head <= pin_line + 1'b1;
    end
  end

  // Follow the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= pin_valid;
    end
  end

  // Capture the written halves, leaving out a write held back in this cycle
  always_ff @(posedge clk) begin
    r1_halves <= capture_written & {2{capture_open}} & ~blocked_mask;
  end

  // Register the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= r1_valid;
    end
  end

  // Zero the halves never written
  always_ff @(posedge clk) begin
    word_data[31:0] <= r1_halves[0] ? memory_data[31:0] : 32'b0;
    word_data[63:32] <= r1_halves[1] ? memory_data[63:32] : 32'b0;
  end

endmodule
