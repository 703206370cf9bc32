// Ring to core bridge

module ring_bridge #(
  parameter int DOWN_BITS = 1,
  parameter int UP_BITS = 1
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [DOWN_BITS-1:0] down_data,
  output logic [UP_BITS-1:0]   up_data_ring,
  output logic                 up_strobe,
  input  logic [UP_BITS-1:0]   up_data,
  output logic [DOWN_BITS-1:0] down_data_core,
  output logic                 down_strobe,
  output logic                 configured
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic [UP_BITS-1:0] up_hold;
  logic [DOWN_BITS-1:0] down_hold;

  // Synchronize the handshake
  sync_2ff u_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(request),
    .q(request_sync)
  );

  // Start from a high acknowledge so that a stale one from before the core reset is seen to fall
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Core side request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      down_strobe <= 1'b0;
      configured <= 1'b0;
    end else begin
      down_strobe <= 1'b0;
      if (!request && !acknowledge_sync) begin
        request <= 1'b1;
      end
      if (request && acknowledge_sync) begin
        request <= 1'b0;
        down_strobe <= 1'b1;
        configured <= 1'b1;
      end
    end
  end

  // Publish the core values with the request
  always_ff @(posedge clk) begin
    if (!request && !acknowledge_sync) begin
      up_hold <= up_data;
    end
  end

  // Capture the ring values with the acknowledge
  always_ff @(posedge clk) begin
    if (request && acknowledge_sync) begin
      down_data_core <= down_hold;
    end
  end

  // Mark the ring cycle that takes down_data and loads up_data_ring
  assign up_strobe = request_sync && !acknowledge;

  // Ring side acknowledge
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else if (up_strobe) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Take the ring values
  always_ff @(posedge ring_clk) begin
    if (up_strobe) begin
      down_hold <= down_data;
    end
  end

  // Load the snapshot, cleared with the ring registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      up_data_ring <= '0;
    end else if (up_strobe) begin
      up_data_ring <= up_hold;
    end
  end

endmodule
