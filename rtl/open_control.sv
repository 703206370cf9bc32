// Line open control

module open_control import packer_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 open_valid,
  output logic                 open_ready,
  input  logic [LINE_BITS-1:0] open_line,
  input  logic [HALVES-1:0]    open_mask,
  input  logic                 accept_enable,
  input  logic [LINE_BITS:0]   head,
  input  logic                 free_early,
  output logic [LINE_BITS:0]   open_pointer,
  output logic [LINE_BITS-1:0] head_line,
  output logic [LINE_BITS:0]   open_span,
  output logic                 open_pending,
  output logic [LINE_BITS-1:0] open_pending_line,
  output logic                 broadcast_valid,
  output logic [LINE_BITS-1:0] broadcast_line,
  output logic [HALVES-1:0]    broadcast_mask,
  output logic                 open_accepted,
  output logic                 open_dropped
);

  localparam int SLOT_BITS = LINE_BITS + 2;

  logic handshake;
  logic pin_valid;
  logic [LINE_BITS-1:0] pin_line;
  logic [HALVES-1:0] pin_mask;
  logic in_order;
  logic accept;
  logic drop;
  logic [LINE_BITS:0] open_pointer_next;
  logic free_soon;
  logic free_now;
  logic [SLOT_BITS-1:0] claimed;
  logic [SLOT_BITS-1:0] claimed_base;
  logic [SLOT_BITS-1:0] room;
  logic ready_next;

  // Register the pins
  assign handshake = open_valid && open_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    pin_line <= open_line;
    pin_mask <= open_mask;
  end

  // Accept in-order opens
  assign in_order = pin_line == open_pointer[LINE_BITS-1:0];
  assign accept = pin_valid && in_order;
  assign drop = pin_valid && !in_order;
  assign open_pointer_next = open_pointer + (LINE_BITS+1)'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_pointer <= '0;
    end else begin
      open_pointer <= open_pointer_next;
    end
  end

  assign open_pending = accept;
  assign open_pending_line = pin_line;
  assign open_accepted = accept;
  assign open_dropped = drop;

  // Broadcast accepted opens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_line <= pin_line;
    broadcast_mask <= pin_mask;
  end

  // Track the open range for the ingress check. The head copy is one cycle late, so the ingress
  // check also compares the line with the read register, which holds the line chosen last cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_line <= '0;
      open_span <= '0;
    end else begin
      head_line <= head[LINE_BITS-1:0];
      open_span <= open_pointer_next - head;
    end
  end

  // Follow the read delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_soon <= 1'b0;
      free_now <= 1'b0;
    end else begin
      free_soon <= free_early;
      free_now <= free_soon;
    end
  end

  // Count claimed slots
  assign claimed_base = claimed - SLOT_BITS'(free_now) - SLOT_BITS'(drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
    end else begin
      claimed <= claimed_base + SLOT_BITS'(handshake);
    end
  end

  // Count a slot freed in the next cycle as free, so a freed line can be opened again at once
  assign room = SLOT_BITS'(LINES) + SLOT_BITS'(free_soon) - claimed_base;
  assign ready_next = accept_enable && room > SLOT_BITS'(handshake);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_ready <= 1'b0;
    end else begin
      open_ready <= ready_next;
    end
  end

  // Check the slot count once the reset has been low for eight cycles. A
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
      assert (claimed <= SLOT_BITS'(LINES));
      assert (claimed >= SLOT_BITS'(pin_valid) + SLOT_BITS'(free_now));
      assert (open_pointer - head <= (LINE_BITS+1)'(LINES));
    end
  end
`endif

endmodule
