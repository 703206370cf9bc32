// Register ring master

module ring_master
  import packer_pkg::*;
  import packer_tb_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  output logic                 ring_in_valid,
  output logic [RING_BITS-1:0] ring_in_data,
  input  logic                 ring_in_ready,
  input  logic                 ring_out_valid,
  input  logic [RING_BITS-1:0] ring_out_data
);

  // Frame queues, with the ring cycle in which each frame is due or was taken
  logic [RING_BITS-1:0] pending [$];
  int unsigned pending_due [$];
  logic [RING_BITS-1:0] outstanding [$];
  int unsigned outstanding_cycle [$];
  realtime outstanding_time [$];
  logic [RING_BITS-1:0] requests [$];
  int unsigned request_cycle [$];
  realtime request_time [$];
  logic [RING_BITS-1:0] responses [$];

  int unsigned ring_cycle = 0;
  int unsigned reset_rise_cycle = 0;
  int unsigned first_accept_cycle = 0;
  int unsigned lost_frames = 0;
  int unsigned late_frames = 0;
  int unsigned accepted_frames = 0;
  int unsigned reset_fall_cycle = 0;
  bit in_reset = 1'b0;
  bit accepted = 1'b0;
  bit watch_first = 1'b0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // Queue a frame
  function automatic void send(logic [RING_BITS-1:0] frame);
    pending.push_back(frame);
    pending_due.push_back(0);
  endfunction

  // Queue a frame to be taken at the rising edge that ends ring cycle due
  function automatic void send_at(logic [RING_BITS-1:0] frame, int unsigned due);
    pending.push_back(frame);
    pending_due.push_back(due);
  endfunction

  // Take the oldest answered pair
  function automatic void take(output logic [RING_BITS-1:0] request, output logic [RING_BITS-1:0] response);
    request = requests.pop_front();
    response = responses.pop_front();
    void'(request_cycle.pop_front());
    void'(request_time.pop_front());
  endfunction

  // Take the oldest answered pair with the ring cycle and time at which its request was taken
  function automatic void take_timed(output logic [RING_BITS-1:0] request, output logic [RING_BITS-1:0] response,
                                     output int unsigned taken_cycle, output realtime taken_time);
    taken_cycle = request_cycle[0];
    taken_time = request_time[0];
    take(request, response);
  endfunction

  // Number of answered pairs
  function automatic int answered();
    return responses.size();
  endfunction

  // Forget old answers
  function automatic void discard();
    requests.delete();
    request_cycle.delete();
    request_time.delete();
    responses.delete();
  endfunction

  // Frames in flight
  function automatic int busy();
    return pending.size() + outstanding.size() + (ring_in_valid ? 1 : 0);
  endfunction

  // Wait for answers
  task automatic wait_answers(int count);
    int unsigned start;
    start = ring_cycle;
    while (responses.size() < count) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 400) begin
        bench_fail($sformatf("ring: %0d of %0d answers after 400 ring cycles", responses.size(), count));
      end
    end
    @(negedge ring_clk);
  endtask

  // Sample the ring ports
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    accepted = ring_in_valid && ring_in_ready;

    // Lose frames at a reset
    if (!ring_rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_fall_cycle = ring_cycle;
      end
      if (accepted) begin
        outstanding.push_back(ring_in_data);
      end
      while (outstanding.size() > 0) begin
        void'(outstanding.pop_front());
        lost_frames = lost_frames + 1;
      end
      outstanding_cycle.delete();
      outstanding_time.delete();
      if (ring_out_valid) begin
        late_frames = late_frames + 1;
      end
      if (ring_cycle - reset_fall_cycle >= 3 && (ring_in_ready || ring_out_valid)) begin
        bench_fail($sformatf("ring: ready %0d or frame out %0d in reset, ring cycle %0d", ring_in_ready,
                             ring_out_valid, ring_cycle));
      end
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        reset_rise_cycle = ring_cycle;
        watch_first = 1'b1;
      end
      if (ring_cycle - reset_rise_cycle < 3 && ring_in_ready) begin
        bench_fail($sformatf("ring: ready %0d ring cycles after reset", ring_cycle - reset_rise_cycle));
      end
      if (accepted) begin
        outstanding.push_back(ring_in_data);
        outstanding_cycle.push_back(ring_cycle);
        outstanding_time.push_back($realtime);
        accepted_frames = accepted_frames + 1;
        if (watch_first) begin
          first_accept_cycle = ring_cycle;
          watch_first = 1'b0;
        end
      end
      if (ring_out_valid) begin
        if (outstanding.size() == 0) begin
          bench_fail($sformatf("ring: frame %h out with none in the ring", ring_out_data));
        end
        requests.push_back(outstanding.pop_front());
        request_cycle.push_back(outstanding_cycle.pop_front());
        request_time.push_back(outstanding_time.pop_front());
        responses.push_back(ring_out_data);
      end
    end
  end

  // Present the next frame
  always @(negedge ring_clk) begin
    if (accepted || !ring_in_valid) begin
      ring_in_valid = 1'b0;
      if (pending.size() > 0 && pending_due[0] <= ring_cycle + 1) begin
        void'(pending_due.pop_front());
        ring_in_data = pending.pop_front();
        ring_in_valid = 1'b1;
      end
    end
    accepted = 1'b0;
  end

endmodule
