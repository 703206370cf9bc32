// Flit assembly

module flit_assembly import packer_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 read_valid,
  input  logic [LINE_BITS-1:0] read_line,
  input  logic [BANKS-1:0]     word_valid,
  input  logic [WORD_BITS-1:0] word_data [BANKS],
  output logic                 flit_valid,
  output logic [LINE_BITS-1:0] flit_line,
  output logic [FLIT_BITS-1:0] flit_data,
  output logic                 free_early
);

  logic [READ_TO_WORD-1:0] stage_valid;
  logic [LINE_BITS-1:0] stage_line [READ_TO_WORD];
  logic flit_load;
  logic flit_clk;

  // Delay the read line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[READ_TO_WORD-2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_line[0] <= read_line;
    for (int i = 1; i < READ_TO_WORD; i++) begin
      stage_line[i] <= stage_line[i-1];
    end
  end

  // Tell the open control two cycles ahead of release_valid
  assign free_early = stage_valid[READ_TO_WORD-2];

  // Load the flit from the read delay line's last stage. The words arrive
  // from the banks in the same cycle, as the assertion below checks, but
  // their valids reach the early-clocked gate too late for its enable.
  assign flit_load = stage_valid[READ_TO_WORD-1];

  clock_gate u_flit_gate (
    .clk(clk),
    .enable(flit_load),
    .test_enable(scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      flit_data[WORD_BITS*b +: WORD_BITS] <= word_data[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= flit_load;
    end
  end

  always_ff @(posedge clk) begin
    flit_line <= stage_line[READ_TO_WORD-1];
  end

  // Check the words against the read delay line once the reset has been low
  // for eight cycles, outside scan shift. A netlist simulation starts every
  // flop at a random value, the reset synchronizers' too, so the reset can
  // pulse before the real one arrives.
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
    if (rst_n && reset_seen && !scan_en) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (word_valid[b] == stage_valid[READ_TO_WORD-1]);
      end
    end
  end
`endif

endmodule
