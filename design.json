{
  "top": "packer",
  "files": [
    "rtl/packer_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/line_memory.sv",
    "rtl/lib/ring_bridge.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sync_reset.sv",
    "rtl/bank.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_counters.sv",
    "rtl/bank_done_window.sv",
    "rtl/bank_lane_queue.sv",
    "rtl/bank_read_path.sv",
    "rtl/bank_ring_node.sv",
    "rtl/bank_scoreboard.sv",
    "rtl/bank_write_path.sv",
    "rtl/core_control.sv",
    "rtl/flit_assembly.sv",
    "rtl/ingress_port.sv",
    "rtl/lane_credits.sv",
    "rtl/open_control.sv",
    "rtl/packer.sv",
    "rtl/release_control.sv",
    "rtl/reset_control.sv",
    "rtl/status_counters.sv",
    "rtl/top_ring_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "packer_tb",
    "files": [
      "tb/packer_tb_pkg.sv",
      "tb/ring_master.sv",
      "tb/egress_receiver.sv",
      "tb/packer_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=elements",
      "+test=errors",
      "+test=timeout",
      "+test=full",
      "+test=credits",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/packer_model.py",
  "macros": [
    {
      "name": "bank"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sim/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/packer/config.mk",
    "sdc": [
      "flow/constraints/packer_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
