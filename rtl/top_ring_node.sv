// Top register ring node

module top_ring_node import packer_pkg::*; (
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          ring_in_valid,
  input  logic [RING_BITS-1:0]          ring_in_data,
  input  logic                          ring_in_ready,
  output logic                          node_valid,
  output logic [RING_BITS-1:0]          node_data,
  input  logic                          return_valid,
  input  logic [RING_BITS-1:0]          return_data,
  output logic                          ring_out_valid,
  output logic [RING_BITS-1:0]          ring_out_data,
  input  logic [TOP_STATUS_BITS-1:0]    status,
  input  logic                          status_strobe,
  output logic                          enable,
  output logic                          clear_pending,
  output logic [CREDIT_BITS-1:0]        lane_limit,
  output logic [EGRESS_CREDIT_BITS-1:0] egress_limit,
  output logic [TIMEOUT_BITS-1:0]       timeout
);

  logic in_valid;
  logic [RING_BITS-1:0] in_data;
  logic write;
  logic taken;
  logic [RING_HOP_BITS-1:0] hop;
  logic [RING_ADDR_BITS-1:0] address;
  logic [TIMEOUT_BITS-1:0] data;
  logic hit;
  logic [31:0] read_value;
  logic [RING_BITS-1:0] frame;
  logic clear_request;
  logic [3:0] lane_field;
  logic [CREDIT_BITS-1:0] lane_value;
  logic [EGRESS_CREDIT_BITS-1:0] egress_value;

  // Register the input frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid && ring_in_ready;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Split the frame
  assign write = in_data[RING_WRITE_BIT];
  assign taken = in_data[RING_TAKEN_BIT];
  assign hop = in_data[RING_HOP_MSB:RING_HOP_LSB];
  assign address = in_data[RING_ADDR_MSB:RING_ADDR_LSB];
  assign data = in_data[TIMEOUT_BITS-1:0];
  assign hit = in_valid && !taken && hop == '0;

  // Select the read value
  always_comb begin
    read_value = '0;
    case (address)
      REG_MODE: read_value[0] = enable;
      REG_LANE_CREDITS: read_value[CREDIT_BITS-1:0] = lane_limit;
      REG_EGRESS_CREDITS: read_value[EGRESS_CREDIT_BITS-1:0] = egress_limit;
      REG_TIMEOUT: read_value[TIMEOUT_BITS-1:0] = timeout;
      REG_ERRORS: read_value[TOP_ERROR_FLAGS-1:0] = status[TOP_ERROR_FLAGS-1:0];
      REG_ELEMENTS: read_value = status[TOP_ERROR_FLAGS + 0*32 +: 32];
      REG_FLITS: read_value = status[TOP_ERROR_FLAGS + 1*32 +: 32];
      REG_OPENS: read_value = status[TOP_ERROR_FLAGS + 2*32 +: 32];
      REG_INGRESS_DROPS: read_value = status[TOP_ERROR_FLAGS + 3*32 +: 32];
      REG_OPEN_DROPS: read_value = status[TOP_ERROR_FLAGS + 4*32 +: 32];
      REG_TIMEOUTS: read_value = status[TOP_ERROR_FLAGS + 5*32 +: 32];
      REG_STALL_CYCLES: read_value = status[TOP_ERROR_FLAGS + 6*32 +: 32];
      default: read_value = '0;
    endcase
  end

  // Act or pass on
  always_comb begin
    frame = in_data;
    if (hit) begin
      frame[RING_TAKEN_BIT] = 1'b1;
      if (!write) begin
        frame[31:0] = read_value;
      end
    end else if (!taken) begin
      frame[RING_HOP_MSB:RING_HOP_LSB] = hop - 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    node_data <= frame;
  end

  // Limit the credit values
  always_comb begin
    lane_field = data[3:0];
    if (lane_field == 4'd0) begin
      lane_field = 4'd1;
    end else if (lane_field > 4'(QUEUE_DEPTH)) begin
      lane_field = 4'(QUEUE_DEPTH);
    end
    lane_value = lane_field[CREDIT_BITS-1:0];
    egress_value = data[EGRESS_CREDIT_BITS-1:0];
    if (egress_value == '0) begin
      egress_value = EGRESS_CREDIT_BITS'(1);
    end
  end

  // Write the registers
  assign clear_request = hit && write && address == REG_MODE && data[1];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable <= 1'b1;
      lane_limit <= CREDIT_BITS'(QUEUE_DEPTH);
      egress_limit <= EGRESS_CREDIT_BITS'(EGRESS_CREDITS_DEFAULT);
      timeout <= TIMEOUT_BITS'(TIMEOUT_DEFAULT);
    end else if (hit && write) begin
      case (address)
        REG_MODE: enable <= data[0];
        REG_LANE_CREDITS: lane_limit <= lane_value;
        REG_EGRESS_CREDITS: egress_limit <= egress_value;
        REG_TIMEOUT: timeout <= data[TIMEOUT_BITS-1:0];
        default: ;
      endcase
    end
  end

  // Hold a clear for the bridge
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= clear_request || (clear_pending && !status_strobe);
    end
  end

  // Register the output frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= return_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= return_data;
  end

endmodule
