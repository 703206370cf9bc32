// Core configuration and load control

module core_control import packer_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_running,
  input  logic                   configured,
  input  logic                   config_strobe,
  input  logic                   config_enable,
  input  logic                   config_clear,
  input  logic [CREDIT_BITS-1:0] config_lane_limit,
  input  logic                   lanes_idle,
  input  logic                   egress_idle,
  output logic                   accept_enable,
  output logic                   load,
  output logic                   load_pending,
  output logic [CREDIT_BITS-1:0] lane_limit,
  output logic                   counter_clear
);

  logic configured_seen;
  logic enable_seen;
  logic enable_on;
  logic start;
  logic enable_rise;
  logic load_pending_next;
  logic [1:0] pending_age;
  logic lanes_idle_seen;

  // Find the load points
  assign enable_on = configured && config_enable;
  assign start = configured && !configured_seen;
  assign enable_rise = enable_on && !enable_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured_seen <= 1'b0;
      enable_seen <= 1'b0;
    end else begin
      configured_seen <= configured;
      enable_seen <= enable_on;
    end
  end

  // Track the pending load
  assign load_pending_next = (load_pending && !load) || start || enable_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      pending_age <= 2'd0;
      lanes_idle_seen <= 1'b0;
    end else begin
      load_pending <= load_pending_next;
      if (load_pending && !load) begin
        if (pending_age != 2'd3) begin
          pending_age <= pending_age + 2'd1;
        end
      end else begin
        pending_age <= 2'd0;
      end
      lanes_idle_seen <= lanes_idle;
    end
  end

  // The idle flags lag one cycle and a transfer taken as the readies fall lags one more, so idle
  // counts from the third pending cycle.
  assign load = load_pending && pending_age >= 2'd2 && lanes_idle_seen && egress_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_limit <= '0;
    end else if (load) begin
      lane_limit <= config_lane_limit;
    end
  end

  // Enable the inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= core_running && enable_on && !load_pending_next;
    end
  end

  // Pulse the counter clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= config_strobe && config_clear;
    end
  end

endmodule
