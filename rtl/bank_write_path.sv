// Bank write path

module bank_write_path
  import packer_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [LANES-1:0]                grant,
  input  logic [1:0]                      winner,
  input  logic [LANES-1:0][LANE_BITS-1:0] head_entry,
  output logic [LINE_BITS-1:0]            lookup_open_line,
  output logic [LINE_BITS-1:0]            lookup_expected_line,
  output logic [LINE_BITS-1:0]            lookup_written_line,
  input  logic                            lookup_open,
  input  logic [1:0]                      lookup_expected,
  input  logic [1:0]                      lookup_written,
  input  logic                            read_valid,
  input  logic [LINE_BITS-1:0]            read_line,
  output logic                            write_valid,
  output logic [LINE_BITS-1:0]            write_line,
  output logic [1:0]                      write_mask,
  output logic                            memory_write,
  output logic [LINE_BITS-1:0]            memory_address,
  output logic [WORD_BITS-1:0]            memory_data,
  output logic [WORD_BITS-1:0]            memory_mask,
  output logic [1:0]                      blocked_mask,
  output logic                            element_drop,
  output logic                            write_drop
);

  logic [LANE_BITS-1:0] winner_entry;
  logic w2_valid;
  logic [LINE_BITS-1:0] w2_line;
  logic [1:0] w2_mask;
  logic [WORD_BITS-1:0] w2_data;
  logic half_expected;
  logic half_free;
  logic line_reading;
  logic accept;
  logic w3_valid;
  logic [LINE_BITS-1:0] w3_line;
  logic [1:0] w3_mask;
  logic [WORD_BITS-1:0] w3_data;
  logic w3_blocked;

  // Register the winning head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= grant != '0;
    end
  end

  assign winner_entry = head_entry[winner];

  always_ff @(posedge clk) begin
    {w2_line, w2_mask, w2_data} <= winner_entry;
  end

  // Copy the line once for each scoreboard lookup. A single line register
  // drove about a hundred select loads through one buffer and broke the slew
  // limit. The keep attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    lookup_open_line <= winner_entry[LANE_BITS-1 -: LINE_BITS];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lookup_expected_line <= winner_entry[LANE_BITS-1 -: LINE_BITS];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lookup_written_line <= winner_entry[LANE_BITS-1 -: LINE_BITS];
  end

  // Check the element against the scoreboard
  assign half_expected = (w2_mask & ~lookup_expected) == 2'b00;
  assign half_free = (w2_mask & lookup_written) == 2'b00;
  assign line_reading = read_valid && read_line == w2_line;
  assign accept = w2_valid && lookup_open && half_expected && half_free && !line_reading;
  assign element_drop = w2_valid && !accept;

  // Mark the halves written
  assign write_valid = accept;
  assign write_line = w2_line;
  assign write_mask = w2_mask;

  // Align the element to its half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w3_valid <= 1'b0;
    end else begin
      w3_valid <= accept;
    end
  end

  // Keep the lower half as is, because the write mask hides it for a lone upper element
  always_ff @(posedge clk) begin
    w3_line <= w2_line;
    w3_mask <= w2_mask;
    w3_data[31:0] <= w2_data[31:0];
    w3_data[63:32] <= (w2_mask == 2'b10) ? w2_data[31:0] : w2_data[63:32];
  end

  // Hold back a write to the line being read
  assign w3_blocked = w3_valid && read_valid && read_line == w3_line;
  assign write_drop = w3_blocked;
  assign blocked_mask = w3_blocked ? w3_mask : 2'b00;

  // Drive the memory write
  assign memory_write = w3_valid && !w3_blocked;
  assign memory_address = w3_line;
  assign memory_data = w3_data;
  assign memory_mask = {{32{w3_mask[1]}}, {32{w3_mask[0]}}};

endmodule
