// Ingress port

module ingress_port import packer_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   ingress_valid,
  output logic                   ingress_ready,
  input  logic [SECTOR_BITS-1:0] ingress_data,
  input  logic [TAG_BITS-1:0]    ingress_tag,
  input  logic                   accept_enable,
  input  logic [LINE_BITS-1:0]   head_line,
  input  logic [LINE_BITS:0]     open_span,
  input  logic                   chosen_valid,
  input  logic [LINE_BITS-1:0]   chosen_line,
  input  logic                   open_pending,
  input  logic [LINE_BITS-1:0]   open_pending_line,
  input  logic [BANKS-1:0]       credit_available,
  output logic [BANKS-1:0]       lane_valid,
  output logic [LINE_BITS-1:0]   lane_line,
  output logic [1:0]             lane_mask,
  output logic [WORD_BITS-1:0]   lane_data,
  output logic [BANKS-1:0]       lane_load,
  output logic                   empty,
  output logic                   element_passed,
  output logic                   element_misaligned,
  output logic                   element_not_open
);

  localparam int SKID_DEPTH = 2;
  localparam int BANK_BITS = $clog2(BANKS);

  logic handshake;
  logic sector_clk;
  logic pin_valid;
  logic [SECTOR_BITS-1:0] pin_data;
  logic [TAG_BITS-1:0] pin_tag;

  logic [LINE_BITS-1:0] line;
  logic line_in_span;
  logic line_chosen;
  logic wide;
  logic [2:0] offset;
  logic [3:0] half;
  logic [31:0] sector_word [8];
  logic [WORD_BITS-1:0] element;
  logic [1:0] mask;
  logic [BANK_BITS-1:0] bank;
  logic misaligned;
  logic [LINE_BITS-1:0] line_offset;
  logic line_open;
  logic passed;

  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic [BANK_BITS-1:0] skid_bank [SKID_DEPTH];
  logic [LINE_BITS-1:0] skid_line [SKID_DEPTH];
  logic [1:0] skid_mask [SKID_DEPTH];
  logic [WORD_BITS-1:0] skid_data [SKID_DEPTH];
  logic skid_busy;
  logic skid_pop;
  logic skid_push;
  logic direct;
  logic write_first;
  logic write_second;
  logic [BANKS-1:0] lane_valid_next;
  logic ready_next;

  // Register the pins
  assign handshake = ingress_valid && ingress_ready;

  clock_gate u_sector_gate (
    .clk(clk),
    .enable(handshake),
    .test_enable(scan_en),
    .gated_clk(sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    pin_data <= ingress_data;
    pin_tag <= ingress_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= handshake;
    end
  end

  // Split the tag
  assign line = pin_tag[15:8];
  assign wide = pin_tag[7];
  assign offset = pin_tag[6:4];
  assign half = pin_tag[3:0];

  // Extract the element
  for (genvar i = 0; i < 8; i++) begin : word
    assign sector_word[i] = pin_data[32*i +: 32];
  end

  assign element[31:0] = sector_word[offset];
  assign element[63:32] = wide ? sector_word[{offset[2:1], 1'b1}] : 32'b0;
  assign mask = wide ? 2'b11 : {half[0], !half[0]};
  assign bank = half[3:1];

  // Check alignment and line
  assign misaligned = wide && (offset[0] || half[0]);
  assign line_offset = line - head_line;
  assign line_in_span = {1'b0, line_offset} < open_span;
  assign line_chosen = chosen_valid && line == chosen_line;
  assign line_open = (line_in_span && !line_chosen) || (open_pending && line == open_pending_line);
  assign passed = pin_valid && !misaligned && line_open;

  assign element_passed = passed;
  assign element_misaligned = pin_valid && misaligned;
  assign element_not_open = pin_valid && !misaligned && !line_open;

  // Pick the lane source
  assign skid_busy = skid_count != 2'd0;
  assign skid_pop = skid_busy && credit_available[skid_bank[0]];
  assign direct = passed && !skid_busy && credit_available[bank];
  assign skid_push = passed && !direct;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_comb begin
    lane_valid_next = '0;
    if (skid_pop) begin
      lane_valid_next[skid_bank[0]] = 1'b1;
    end else if (direct) begin
      lane_valid_next[bank] = 1'b1;
    end
  end

  assign lane_load = lane_valid_next;

  // Load the lane register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_busy) begin
      lane_line <= skid_line[0];
      lane_mask <= skid_mask[0];
      lane_data <= skid_data[0];
    end else begin
      lane_line <= line;
      lane_mask <= mask;
      lane_data <= element;
    end
  end

  // Shift the skid buffer
  assign write_first = skid_push && (skid_count == 2'd0 || (skid_count == 2'd1 && skid_pop));
  assign write_second = skid_push && !write_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_first) begin
      skid_bank[0] <= bank;
      skid_line[0] <= line;
      skid_mask[0] <= mask;
      skid_data[0] <= element;
    end else if (skid_pop) begin
      skid_bank[0] <= skid_bank[1];
      skid_line[0] <= skid_line[1];
      skid_mask[0] <= skid_mask[1];
      skid_data[0] <= skid_data[1];
    end
    if (write_second) begin
      skid_bank[1] <= bank;
      skid_line[1] <= line;
      skid_mask[1] <= mask;
      skid_data[1] <= element;
    end
  end

  // Reserve skid room
  assign ready_next = accept_enable && (handshake ? skid_count_next == 2'd0 : skid_count_next <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_ready <= 1'b0;
    end else begin
      ingress_ready <= ready_next;
    end
  end

  assign empty = !skid_busy && !pin_valid;

  // Check the skid buffer once the reset has been low for eight cycles. A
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
      assert (skid_count <= 2'(SKID_DEPTH));
      assert (!(skid_push && skid_count == 2'(SKID_DEPTH) && !skid_pop));
    end
  end
`endif

endmodule
