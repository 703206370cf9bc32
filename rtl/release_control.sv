// Release decision and read command

module release_control import packer_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [READ_TO_WINDOW:0]       done_window [BANKS],
  input  logic                          egress_credit,
  input  logic [LINE_BITS:0]            open_pointer,
  input  logic [TIMEOUT_BITS-1:0]       timeout_limit,
  input  logic [EGRESS_CREDIT_BITS-1:0] egress_limit_config,
  input  logic                          load,
  input  logic                          load_pending,
  output logic [LINE_BITS:0]            head,
  output logic                          read_valid,
  output logic [LINE_BITS-1:0]          read_line,
  output logic                          egress_idle,
  output logic                          timeout_release
);

  logic [READ_TO_WINDOW:0] window_pin [BANKS];
  logic [READ_TO_WINDOW:0] window;
  logic [READ_TO_WINDOW-1:0] history;
  logic [READ_TO_WINDOW:0] select;
  logic [LINE_BITS:0] open_pointer_copy;
  logic pending_copy;
  logic load_copy;
  logic credit_pin;
  logic [TIMEOUT_BITS-1:0] timer;
  logic [TIMEOUT_BITS-1:0] timer_next;
  logic expired;
  logic [EGRESS_CREDIT_BITS-1:0] egress_count;
  logic [EGRESS_CREDIT_BITS-1:0] egress_limit;
  logic credit_accept;

  logic head_open;
  logic head_done;
  logic decide;
  logic retire;

  // Register the inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        window_pin[b] <= '0;
      end
      credit_pin <= 1'b0;
      open_pointer_copy <= '0;
      pending_copy <= 1'b0;
      load_copy <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        window_pin[b] <= done_window[b];
      end
      credit_pin <= egress_credit;
      open_pointer_copy <= open_pointer;
      pending_copy <= load_pending;
      load_copy <= load;
    end
  end

  // Combine the bank windows in a register of their own. The AND of the
  // eight windows and the head selection did not fit one cycle with the wire
  // from the far banks, so the combined window is one cycle later and the
  // read tracking counts one more cycle of reads in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window_pin[0] & window_pin[1] & window_pin[2] & window_pin[3]
              & window_pin[4] & window_pin[5] & window_pin[6] & window_pin[7];
    end
  end

  // Select the head line bit
  assign head_done = |(window & select);
  assign head_open = open_pointer_copy != head;

  // Decide the release. Releases wait while a load is pending, so the egress counter cannot move
  // between its idle check and the reload.
  assign decide = head_open && (head_done || expired) && egress_count != '0 && !pending_copy;
  assign retire = history[READ_TO_WINDOW-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      history <= '0;
      select <= (READ_TO_WINDOW+1)'(1);
      read_valid <= 1'b0;
      timeout_release <= 1'b0;
    end else begin
      head <= head + (LINE_BITS+1)'(decide);
      history <= {history[READ_TO_WINDOW-2:0], decide};
      if (decide && !retire) begin
        select <= select << 1;
      end else if (retire && !decide) begin
        select <= select >> 1;
      end
      read_valid <= decide;
      timeout_release <= decide && !head_done;
    end
  end

  always_ff @(posedge clk) begin
    read_line <= head[LINE_BITS-1:0];
  end

  // Time the head line
  always_comb begin
    if (decide || !head_open) begin
      timer_next = '0;
    end else if (timer == '1) begin
      timer_next = timer;
    end else begin
      timer_next = timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      expired <= 1'b0;
    end else begin
      timer <= timer_next;
      expired <= timeout_limit != '0 && timer_next >= timeout_limit;
    end
  end

  // Count flit credits
  assign credit_accept = credit_pin && egress_count < egress_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_count <= '0;
      egress_limit <= '0;
      egress_idle <= 1'b0;
    end else begin
      if (load_copy) begin
        egress_count <= egress_limit_config;
        egress_limit <= egress_limit_config;
      end else begin
        egress_count <= egress_count - EGRESS_CREDIT_BITS'(decide) + EGRESS_CREDIT_BITS'(credit_accept);
      end
      egress_idle <= egress_count == egress_limit;
    end
  end

  // Check the window and credits once the reset has been low for eight
  // cycles. A netlist simulation starts every flop at a random value, the
  // reset synchronizers' too, so the reset can pulse before the real one
  // arrives.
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
      assert (READ_TO_WINDOW < WINDOW);
      assert (select != '0);
      assert ((select & (select - 1'b1)) == '0);
      assert (!(decide && !retire && select[READ_TO_WINDOW]));
      assert (egress_count <= egress_limit);
      assert (!(load_copy && decide));
    end
  end
`endif

endmodule
