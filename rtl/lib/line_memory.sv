// Line memory

module line_memory (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic [1:0] macro_write;
  logic [1:0] macro_read;
  logic [63:0] macro_data [2];
  logic read_select;

  // Decode the macro from the address MSB
  assign macro_write[0] = write_enable && !write_address[7];
  assign macro_write[1] = write_enable && write_address[7];
  assign macro_read[0] = read_enable && !read_address[7];
  assign macro_read[1] = read_enable && read_address[7];

  for (genvar m = 0; m < 2; m++) begin : macro
    fakeregfile_128x64 u_regfile (
      .rdata_out(macro_data[m]),
      .wdata_in(write_data),
      .wmask_in(write_mask),
      .raddr_in(read_address[6:0]),
      .waddr_in(write_address[6:0]),
      .wen_in(macro_write[m]),
      .ren_in(macro_read[m]),
      .wclk(clk),
      .rclk(clk)
    );
  end

  // Select the read macro one cycle later
  always_ff @(posedge clk) begin
    read_select <= read_address[7];
  end

  assign read_data = macro_data[read_select];

  // Check that no address is read and written in one cycle, once both
  // enables have been low for eight cycles. The memory has no reset pin, but
  // the bank's reset holds both enables low, and a four-state simulation
  // starts them unknown.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  int unsigned idle_cycles = 0;

  always_ff @(posedge clk) begin
    if (write_enable === 1'b0 && read_enable === 1'b0) begin
      idle_cycles <= idle_cycles + 1;
    end else begin
      idle_cycles <= 0;
    end
    if (idle_cycles >= 7 && write_enable === 1'b0 && read_enable === 1'b0) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      assert (!(write_enable && read_enable && write_address == read_address));
    end
  end
`endif

endmodule
