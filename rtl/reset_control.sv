// Reset synchronization and distribution

module reset_control import packer_pkg::*; (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic core_rst_n,
  output logic ring_reset_n,
  output logic bank_rst_n,
  output logic bank_ring_rst_n,
  output logic core_running,
  output logic ring_in_ready
);

  logic [RESET_STAGES-1:0] core_stage;
  logic [RESET_STAGES-1:0] ring_stage;

  // Synchronize both resets
  sync_reset u_core_sync (
    .clk(clk),
    .raw_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  sync_reset u_ring_sync (
    .clk(ring_clk),
    .raw_rst_n(ring_rst_n),
    .rst_n(ring_reset_n)
  );

  // Carry the reset levels to the bank pins
  always_ff @(posedge clk) begin
    core_stage[0] <= core_rst_n;
    for (int i = 1; i < RESET_STAGES; i++) begin
      core_stage[i] <= core_stage[i-1];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_stage[0] <= ring_reset_n;
    for (int i = 1; i < RESET_STAGES; i++) begin
      ring_stage[i] <= ring_stage[i-1];
    end
  end

  assign bank_rst_n = core_stage[RESET_STAGES-1];
  assign bank_ring_rst_n = ring_stage[RESET_STAGES-1];

  // Rise with the bank pin registers, when every bank is out of reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= bank_rst_n;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_in_ready <= 1'b0;
    end else begin
      ring_in_ready <= bank_ring_rst_n;
    end
  end

endmodule
