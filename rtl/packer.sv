// Gather return packer

module packer import packer_pkg::*; (
  input  logic                          clk,
  input  logic                          ring_clk,
  input  logic                          rst_n,
  input  logic                          ring_rst_n,
  input  logic                          ingress0_valid,
  output logic                          ingress0_ready,
  input  logic [SECTOR_BITS-1:0]        ingress0_data,
  input  logic [TAG_BITS-1:0]           ingress0_tag,
  input  logic                          ingress1_valid,
  output logic                          ingress1_ready,
  input  logic [SECTOR_BITS-1:0]        ingress1_data,
  input  logic [TAG_BITS-1:0]           ingress1_tag,
  input  logic                          ingress2_valid,
  output logic                          ingress2_ready,
  input  logic [SECTOR_BITS-1:0]        ingress2_data,
  input  logic [TAG_BITS-1:0]           ingress2_tag,
  input  logic                          ingress3_valid,
  output logic                          ingress3_ready,
  input  logic [SECTOR_BITS-1:0]        ingress3_data,
  input  logic [TAG_BITS-1:0]           ingress3_tag,
  input  logic                          open_valid,
  output logic                          open_ready,
  input  logic [LINE_BITS-1:0]          open_line,
  input  logic [HALVES-1:0]             open_mask,
  output logic                          release_valid,
  output logic [LINE_BITS-1:0]          release_line,
  output logic                          egress_valid,
  output logic [LINE_BITS-1:0]          egress_line,
  output logic [FLIT_BITS-1:0]          egress_data,
  input  logic                          egress_credit,
  input  logic                          ring_in_valid,
  input  logic [RING_BITS-1:0]          ring_in_data,
  output logic                          ring_in_ready,
  output logic                          ring_out_valid,
  output logic [RING_BITS-1:0]          ring_out_data,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // Resets
  logic core_rst_n;
  logic ring_reset_n;
  logic bank_rst_n;
  logic bank_ring_rst_n;
  logic core_running;

  // Ingress and lanes
  logic [LANES-1:0] ingress_valid;
  logic [LANES-1:0] ingress_ready;
  logic [SECTOR_BITS-1:0] ingress_data [LANES];
  logic [TAG_BITS-1:0] ingress_tag [LANES];
  logic [BANKS-1:0] lane_valid [LANES];
  logic [LINE_BITS-1:0] lane_line [LANES];
  logic [1:0] lane_mask [LANES];
  logic [WORD_BITS-1:0] lane_data [LANES];
  logic [BANKS-1:0] lane_load [LANES];
  logic [BANKS-1:0] lane_credit [LANES];
  logic [BANKS-1:0] credit_available [LANES];
  logic [LANES-1:0] lane_full;
  logic [LANES-1:0] port_empty;
  logic [LANES-1:0] element_passed;
  logic [LANES-1:0] element_misaligned;
  logic [LANES-1:0] element_not_open;

  // Open, release and flit
  logic [LINE_BITS:0] open_pointer;
  logic [LINE_BITS-1:0] head_line;
  logic [LINE_BITS:0] open_span;
  logic open_pending;
  logic [LINE_BITS-1:0] open_pending_line;
  logic broadcast_valid;
  logic [LINE_BITS-1:0] broadcast_line;
  logic [HALVES-1:0] broadcast_mask;
  logic open_accepted;
  logic open_dropped;
  logic [LINE_BITS:0] head;
  logic read_valid;
  logic [LINE_BITS-1:0] read_line;
  logic egress_idle;
  logic timeout_release;
  logic free_early;
  logic [WINDOW-1:0] done_window [BANKS];
  logic [READ_TO_WINDOW:0] head_window [BANKS];
  logic [BANKS-1:0] word_valid;
  logic [WORD_BITS-1:0] word_data [BANKS];

  // Configuration and status
  logic configured;
  logic config_strobe;
  logic [TOP_CONFIG_BITS-1:0] config_ring;
  logic [TOP_CONFIG_BITS-1:0] config_core;
  logic config_enable;
  logic config_clear;
  logic [CREDIT_BITS-1:0] config_lane_limit;
  logic [EGRESS_CREDIT_BITS-1:0] config_egress_limit;
  logic [TIMEOUT_BITS-1:0] config_timeout;
  logic ring_enable;
  logic ring_clear;
  logic [CREDIT_BITS-1:0] ring_lane_limit;
  logic [EGRESS_CREDIT_BITS-1:0] ring_egress_limit;
  logic [TIMEOUT_BITS-1:0] ring_timeout;
  logic [TOP_STATUS_BITS-1:0] status_core;
  logic [TOP_STATUS_BITS-1:0] status_ring;
  logic status_strobe;
  logic accept_enable;
  logic load;
  logic load_pending;
  logic [CREDIT_BITS-1:0] lane_limit;
  logic counter_clear;

  // Register ring, one hop per bank
  logic node_valid;
  logic [RING_BITS-1:0] node_data;
  logic [BANKS-1:0] ring_valid;
  logic [RING_BITS-1:0] ring_data [BANKS];

  // Synchronize and distribute the resets
  reset_control u_reset_control (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .ring_reset_n(ring_reset_n),
    .bank_rst_n(bank_rst_n),
    .bank_ring_rst_n(bank_ring_rst_n),
    .core_running(core_running),
    .ring_in_ready(ring_in_ready)
  );

  // Gather the ingress ports
  assign ingress_valid[0] = ingress0_valid;
  assign ingress0_ready = ingress_ready[0];
  assign ingress_data[0] = ingress0_data;
  assign ingress_tag[0] = ingress0_tag;
  assign ingress_valid[1] = ingress1_valid;
  assign ingress1_ready = ingress_ready[1];
  assign ingress_data[1] = ingress1_data;
  assign ingress_tag[1] = ingress1_tag;
  assign ingress_valid[2] = ingress2_valid;
  assign ingress2_ready = ingress_ready[2];
  assign ingress_data[2] = ingress2_data;
  assign ingress_tag[2] = ingress2_tag;
  assign ingress_valid[3] = ingress3_valid;
  assign ingress3_ready = ingress_ready[3];
  assign ingress_data[3] = ingress3_data;
  assign ingress_tag[3] = ingress3_tag;

  for (genvar n = 0; n < LANES; n++) begin : lane
    ingress_port u_ingress_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .ingress_valid(ingress_valid[n]),
      .ingress_ready(ingress_ready[n]),
      .ingress_data(ingress_data[n]),
      .ingress_tag(ingress_tag[n]),
      .accept_enable(accept_enable),
      .head_line(head_line),
      .open_span(open_span),
      .chosen_valid(read_valid),
      .chosen_line(read_line),
      .open_pending(open_pending),
      .open_pending_line(open_pending_line),
      .credit_available(credit_available[n]),
      .lane_valid(lane_valid[n]),
      .lane_line(lane_line[n]),
      .lane_mask(lane_mask[n]),
      .lane_data(lane_data[n]),
      .lane_load(lane_load[n]),
      .empty(port_empty[n]),
      .element_passed(element_passed[n]),
      .element_misaligned(element_misaligned[n]),
      .element_not_open(element_not_open[n])
    );

    lane_credits u_lane_credits (
      .clk(clk),
      .rst_n(core_rst_n),
      .bank_credit(lane_credit[n]),
      .lane_load(lane_load[n]),
      .load(load),
      .load_limit(config_lane_limit),
      .limit(lane_limit),
      .credit_available(credit_available[n]),
      .full(lane_full[n])
    );
  end

  // Open lines in slot order
  open_control u_open_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .open_valid(open_valid),
    .open_ready(open_ready),
    .open_line(open_line),
    .open_mask(open_mask),
    .accept_enable(accept_enable),
    .head(head),
    .free_early(free_early),
    .open_pointer(open_pointer),
    .head_line(head_line),
    .open_span(open_span),
    .open_pending(open_pending),
    .open_pending_line(open_pending_line),
    .broadcast_valid(broadcast_valid),
    .broadcast_line(broadcast_line),
    .broadcast_mask(broadcast_mask),
    .open_accepted(open_accepted),
    .open_dropped(open_dropped)
  );

  // Release lines in order
  for (genvar k = 0; k < BANKS; k++) begin : window
    assign head_window[k] = done_window[k][READ_TO_WINDOW:0];
  end

  release_control u_release_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .done_window(head_window),
    .egress_credit(egress_credit),
    .open_pointer(open_pointer),
    .timeout_limit(config_timeout),
    .egress_limit_config(config_egress_limit),
    .load(load),
    .load_pending(load_pending),
    .head(head),
    .read_valid(read_valid),
    .read_line(read_line),
    .egress_idle(egress_idle),
    .timeout_release(timeout_release)
  );

  // Assemble the flits
  flit_assembly u_flit_assembly (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_line(read_line),
    .word_valid(word_valid),
    .word_data(word_data),
    .flit_valid(egress_valid),
    .flit_line(egress_line),
    .flit_data(egress_data),
    .free_early(free_early)
  );

  assign release_valid = egress_valid;
  assign release_line = egress_line;

  // Load the configuration
  assign {config_timeout, config_egress_limit, config_lane_limit, config_clear, config_enable} = config_core;

  core_control u_core_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_running(core_running),
    .configured(configured),
    .config_strobe(config_strobe),
    .config_enable(config_enable),
    .config_clear(config_clear),
    .config_lane_limit(config_lane_limit),
    .lanes_idle(&lane_full && &port_empty),
    .egress_idle(egress_idle),
    .accept_enable(accept_enable),
    .load(load),
    .load_pending(load_pending),
    .lane_limit(lane_limit),
    .counter_clear(counter_clear)
  );

  // Count events
  status_counters u_status_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear(counter_clear),
    .element_passed(element_passed),
    .element_misaligned(element_misaligned),
    .element_not_open(element_not_open),
    .open_accepted(open_accepted),
    .open_dropped(open_dropped),
    .flit(egress_valid),
    .timeout_release(timeout_release),
    .stall(|(ingress_valid & ~ingress_ready)),
    .status(status_core)
  );

  // Cross between the ring and the core
  assign config_ring = {ring_timeout, ring_egress_limit, ring_lane_limit, ring_clear, ring_enable};

  ring_bridge #(
    .DOWN_BITS(TOP_CONFIG_BITS),
    .UP_BITS(TOP_STATUS_BITS)
  ) u_ring_bridge (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .down_data(config_ring),
    .up_data_ring(status_ring),
    .up_strobe(status_strobe),
    .up_data(status_core),
    .down_data_core(config_core),
    .down_strobe(config_strobe),
    .configured(configured)
  );

  // Serve the top registers on the ring
  top_ring_node u_top_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .node_valid(node_valid),
    .node_data(node_data),
    .return_valid(ring_valid[4]),
    .return_data(ring_data[4]),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .status(status_ring),
    .status_strobe(status_strobe),
    .enable(ring_enable),
    .clear_pending(ring_clear),
    .lane_limit(ring_lane_limit),
    .egress_limit(ring_egress_limit),
    .timeout(ring_timeout)
  );

  // Tie off the top chains until scan insertion
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // Banks in ring order 0 to 3, then 7 to 4
  bank bank0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n),
    .ring_rst_n(bank_ring_rst_n),
    .lane0_valid(lane_valid[0][0]),
    .lane0_line(lane_line[0]),
    .lane0_mask(lane_mask[0]),
    .lane0_data(lane_data[0]),
    .lane0_credit(lane_credit[0][0]),
    .lane1_valid(lane_valid[1][0]),
    .lane1_line(lane_line[1]),
    .lane1_mask(lane_mask[1]),
    .lane1_data(lane_data[1]),
    .lane1_credit(lane_credit[1][0]),
    .lane2_valid(lane_valid[2][0]),
    .lane2_line(lane_line[2]),
    .lane2_mask(lane_mask[2]),
    .lane2_data(lane_data[2]),
    .lane2_credit(lane_credit[2][0]),
    .lane3_valid(lane_valid[3][0]),
    .lane3_line(lane_line[3]),
    .lane3_mask(lane_mask[3]),
    .lane3_data(lane_data[3]),
    .lane3_credit(lane_credit[3][0]),
    .open_valid(broadcast_valid),
    .open_line(broadcast_line),
    .open_mask(broadcast_mask[1:0]),
    .read_valid(read_valid),
    .read_line(read_line),
    .done_window(done_window[0]),
    .word_valid(word_valid[0]),
    .word_data(word_data[0]),
    .ring_in_valid(node_valid),
    .ring_in_data(node_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  bank bank1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n),
    .ring_rst_n(bank_ring_rst_n),
    .lane0_valid(lane_valid[0][1]),
    .lane0_line(lane_line[0]),
    .lane0_mask(lane_mask[0]),
    .lane0_data(lane_data[0]),
    .lane0_credit(lane_credit[0][1]),
    .lane1_valid(lane_valid[1][1]),
    .lane1_line(lane_line[1]),
    .lane1_mask(lane_mask[1]),
    .lane1_data(lane_data[1]),
    .lane1_credit(lane_credit[1][1]),
    .lane2_valid(lane_valid[2][1]),
    .lane2_line(lane_line[2]),
    .lane2_mask(lane_mask[2]),
    .lane2_data(lane_data[2]),
    .lane2_credit(lane_credit[2][1]),
    .lane3_valid(lane_valid[3][1]),
    .lane3_line(lane_line[3]),
    .lane3_mask(lane_mask[3]),
    .lane3_data(lane_data[3]),
    .lane3_credit(lane_credit[3][1]),
    .open_valid(broadcast_valid),
    .open_line(broadcast_line),
    .open_mask(broadcast_mask[3:2]),
    .read_valid(read_valid),
    .read_line(read_line),
    .done_window(done_window[1]),
    .word_valid(word_valid[1]),
    .word_data(word_data[1]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  bank bank2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n),
    .ring_rst_n(bank_ring_rst_n),
    .lane0_valid(lane_valid[0][2]),
    .lane0_line(lane_line[0]),
    .lane0_mask(lane_mask[0]),
    .lane0_data(lane_data[0]),
    .lane0_credit(lane_credit[0][2]),
    .lane1_valid(lane_valid[1][2]),
    .lane1_line(lane_line[1]),
    .lane1_mask(lane_mask[1]),
    .lane1_data(lane_data[1]),
    .lane1_credit(lane_credit[1][2]),
    .lane2_valid(lane_valid[2][2]),
    .lane2_line(lane_line[2]),
    .lane2_mask(lane_mask[2]),
    .lane2_data(lane_data[2]),
    .lane2_credit(lane_credit[2][2]),
    .lane3_valid(lane_valid[3][2]),
    .lane3_line(lane_line[3]),
    .lane3_mask(lane_mask[3]),
    .lane3_data(lane_data[3]),
    .lane3_credit(lane_credit[3][2]),
    .open_valid(broadcast_valid),
    .open_line(broadcast_line),
    .open_mask(broadcast_mask[5:4]),
    .read_valid(read_valid),
    .read_line(read_line),
    .done_window(done_window[2]),
    .word_valid(word_valid[2]),
    .word_data(word_data[2]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  bank bank3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n),
    .ring_rst_n(bank_ring_rst_n),
    .lane0_valid(lane_valid[0][3]),
    .lane0_line(lane_line[0]),
    .lane0_mask(lane_mask[0]),
    .lane0_data(lane_data[0]),
    .lane0_credit(lane_credit[0][3]),
    .lane1_valid(lane_valid[1][3]),
    .lane1_line(lane_line[1]),
    .lane1_mask(lane_mask[1]),
    .lane1_data(lane_data[1]),
    .lane1_credit(lane_credit[1][3]),
    .lane2_valid(lane_valid[2][3]),
    .lane2_line(lane_line[2]),
    .lane2_mask(lane_mask[2]),
    .lane2_data(lane_data[2]),
    .lane2_credit(lane_credit[2][3]),
    .lane3_valid(lane_valid[3][3]),
    .lane3_line(lane_line[3]),
    .lane3_mask(lane_mask[3]),
    .lane3_data(lane_data[3]),
    .lane3_credit(lane_credit[3][3]),
    .open_valid(broadcast_valid),
    .open_line(broadcast_line),
    .open_mask(broadcast_mask[7:6]),
    .read_valid(read_valid),
    .read_line(read_line),
    .done_window(done_window[3]),
    .word_valid(word_valid[3]),
    .word_data(word_data[3]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  bank bank7 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n),
    .ring_rst_n(bank_ring_rst_n),
    .lane0_valid(lane_valid[0][7]),
    .lane0_line(lane_line[0]),
    .lane0_mask(lane_mask[0]),
    .lane0_data(lane_data[0]),
    .lane0_credit(lane_credit[0][7]),
    .lane1_valid(lane_valid[1][7]),
    .lane1_line(lane_line[1]),
    .lane1_mask(lane_mask[1]),
    .lane1_data(lane_data[1]),
    .lane1_credit(lane_credit[1][7]),
    .lane2_valid(lane_valid[2][7]),
    .lane2_line(lane_line[2]),
    .lane2_mask(lane_mask[2]),
    .lane2_data(lane_data[2]),
    .lane2_credit(lane_credit[2][7]),
    .lane3_valid(lane_valid[3][7]),
    .lane3_line(lane_line[3]),
    .lane3_mask(lane_mask[3]),
    .lane3_data(lane_data[3]),
    .lane3_credit(lane_credit[3][7]),
    .open_valid(broadcast_valid),
    .open_line(broadcast_line),
    .open_mask(broadcast_mask[15:14]),
    .read_valid(read_valid),
    .read_line(read_line),
    .done_window(done_window[7]),
    .word_valid(word_valid[7]),
    .word_data(word_data[7]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data(ring_data[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  bank bank6 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n),
    .ring_rst_n(bank_ring_rst_n),
    .lane0_valid(lane_valid[0][6]),
    .lane0_line(lane_line[0]),
    .lane0_mask(lane_mask[0]),
    .lane0_data(lane_data[0]),
    .lane0_credit(lane_credit[0][6]),
    .lane1_valid(lane_valid[1][6]),
    .lane1_line(lane_line[1]),
    .lane1_mask(lane_mask[1]),
    .lane1_data(lane_data[1]),
    .lane1_credit(lane_credit[1][6]),
    .lane2_valid(lane_valid[2][6]),
    .lane2_line(lane_line[2]),
    .lane2_mask(lane_mask[2]),
    .lane2_data(lane_data[2]),
    .lane2_credit(lane_credit[2][6]),
    .lane3_valid(lane_valid[3][6]),
    .lane3_line(lane_line[3]),
    .lane3_mask(lane_mask[3]),
    .lane3_data(lane_data[3]),
    .lane3_credit(lane_credit[3][6]),
    .open_valid(broadcast_valid),
    .open_line(broadcast_line),
    .open_mask(broadcast_mask[13:12]),
    .read_valid(read_valid),
    .read_line(read_line),
    .done_window(done_window[6]),
    .word_valid(word_valid[6]),
    .word_data(word_data[6]),
    .ring_in_valid(ring_valid[7]),
    .ring_in_data(ring_data[7]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  bank bank5 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n),
    .ring_rst_n(bank_ring_rst_n),
    .lane0_valid(lane_valid[0][5]),
    .lane0_line(lane_line[0]),
    .lane0_mask(lane_mask[0]),
    .lane0_data(lane_data[0]),
    .lane0_credit(lane_credit[0][5]),
    .lane1_valid(lane_valid[1][5]),
    .lane1_line(lane_line[1]),
    .lane1_mask(lane_mask[1]),
    .lane1_data(lane_data[1]),
    .lane1_credit(lane_credit[1][5]),
    .lane2_valid(lane_valid[2][5]),
    .lane2_line(lane_line[2]),
    .lane2_mask(lane_mask[2]),
    .lane2_data(lane_data[2]),
    .lane2_credit(lane_credit[2][5]),
    .lane3_valid(lane_valid[3][5]),
    .lane3_line(lane_line[3]),
    .lane3_mask(lane_mask[3]),
    .lane3_data(lane_data[3]),
    .lane3_credit(lane_credit[3][5]),
    .open_valid(broadcast_valid),
    .open_line(broadcast_line),
    .open_mask(broadcast_mask[11:10]),
    .read_valid(read_valid),
    .read_line(read_line),
    .done_window(done_window[5]),
    .word_valid(word_valid[5]),
    .word_data(word_data[5]),
    .ring_in_valid(ring_valid[6]),
    .ring_in_data(ring_data[6]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  bank bank4 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n),
    .ring_rst_n(bank_ring_rst_n),
    .lane0_valid(lane_valid[0][4]),
    .lane0_line(lane_line[0]),
    .lane0_mask(lane_mask[0]),
    .lane0_data(lane_data[0]),
    .lane0_credit(lane_credit[0][4]),
    .lane1_valid(lane_valid[1][4]),
    .lane1_line(lane_line[1]),
    .lane1_mask(lane_mask[1]),
    .lane1_data(lane_data[1]),
    .lane1_credit(lane_credit[1][4]),
    .lane2_valid(lane_valid[2][4]),
    .lane2_line(lane_line[2]),
    .lane2_mask(lane_mask[2]),
    .lane2_data(lane_data[2]),
    .lane2_credit(lane_credit[2][4]),
    .lane3_valid(lane_valid[3][4]),
    .lane3_line(lane_line[3]),
    .lane3_mask(lane_mask[3]),
    .lane3_data(lane_data[3]),
    .lane3_credit(lane_credit[3][4]),
    .open_valid(broadcast_valid),
    .open_line(broadcast_line),
    .open_mask(broadcast_mask[9:8]),
    .read_valid(read_valid),
    .read_line(read_line),
    .done_window(done_window[4]),
    .word_valid(word_valid[4]),
    .word_data(word_data[4]),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

endmodule
