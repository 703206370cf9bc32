// Bank ring node

module bank_ring_node
  import packer_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,
  input  logic [31:0]          drops,
  input  logic [31:0]          full_cycles,
  input  logic                 clear_taken,
  output logic [1:0]           clear_pending
);

  logic pin_valid;
  logic [RING_BITS-1:0] pin_data;
  logic frame_write;
  logic frame_taken;
  logic [RING_HOP_BITS-1:0] frame_hop;
  logic [RING_ADDR_BITS-1:0] frame_address;
  logic act;
  logic [31:0] read_value;
  logic [RING_BITS-1:0] next_data;

  // Register the ring pins
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    pin_data <= ring_in_data;
  end

  // Split the frame
  assign frame_write = pin_data[RING_WRITE_BIT];
  assign frame_taken = pin_data[RING_TAKEN_BIT];
  assign frame_hop = pin_data[RING_HOP_MSB:RING_HOP_LSB];
  assign frame_address = pin_data[RING_ADDR_MSB:RING_ADDR_LSB];
  assign act = pin_valid && !frame_taken && frame_hop == '0;

  // Select the register read
  always_comb begin
    case (frame_address)
      REG_BANK_DROPS: read_value = drops;
      REG_BANK_FULL_CYCLES: read_value = full_cycles;
      default: read_value = '0;
    endcase
  end

  // Take the frame at hop zero, otherwise count the hop down
  always_comb begin
    next_data = pin_data;
    if (act) begin
      next_data[RING_TAKEN_BIT] = 1'b1;
      if (!frame_write) begin
        next_data[31:0] = read_value;
      end
    end else if (pin_valid && !frame_taken) begin
      next_data[RING_HOP_MSB:RING_HOP_LSB] = frame_hop - 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pin_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_data;
  end

  // Hold each clear until the bridge takes it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_pending <= 2'b00;
    end else begin
      clear_pending[0] <= (act && frame_write && frame_address == REG_BANK_DROPS) || (clear_pending[0] && !clear_taken);
      clear_pending[1] <= (act && frame_write && frame_address == REG_BANK_FULL_CYCLES) || (clear_pending[1] && !clear_taken);
    end
  end

endmodule
