{
  "top": "pcc",
  "files": [
    "rtl/pcc_pkg.sv",
    "rtl/pcc.sv",
    "rtl/pcc_align.sv",
    "rtl/pcc_change.sv",
    "rtl/pcc_clk.sv",
    "rtl/pcc_clock_gate.sv",
    "rtl/pcc_clock_mux.sv",
    "rtl/pcc_compact.sv",
    "rtl/pcc_fifo.sv",
    "rtl/pcc_lane.sv",
    "rtl/pcc_lane_cfg.sv",
    "rtl/pcc_lane_clk.sv",
    "rtl/pcc_lane_queue.sv",
    "rtl/pcc_merge.sv",
    "rtl/pcc_packer.sv",
    "rtl/pcc_regs.sv",
    "rtl/pcc_ring_node.sv",
    "rtl/pcc_rst.sv",
    "rtl/pcc_sram_128x64.sv",
    "rtl/pcc_stall.sv",
    "rtl/pcc_stamp.sv",
    "rtl/pcc_sync.sv",
    "rtl/pcc_window.sv",
    "rtl/pcc_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "prst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_tb",
    "files": [
      "macros/fakeregfile_128x64.sv",
      "model/pcc_model_pkg.sv",
      "tb/pcc_check_pkg.sv",
      "tb/pcc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=burst",
      "+test=queue",
      "+test=apply",
      "+test=flush",
      "+test=resets",
      "+test=reset_sweep",
      "+test=overflow",
      "+test=gaps",
      "+test=ring",
      "+test=gaps +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pcc_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "pcc_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcc.func.sdc",
      "constraints/pcc.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_words_per_pclk4",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
