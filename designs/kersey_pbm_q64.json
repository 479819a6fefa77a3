{
  "top": "kersey_pbm",
  "files": [
    "rtl/pbm_sram_256x128.sv",
    "rtl/pbm_sram_256x32.sv",
    "rtl/pbm_regfile_64x64.sv",
    "rtl/pbm_clock_gate.sv",
    "rtl/pbm_clock_mux.sv",
    "rtl/pbm_sync.sv",
    "rtl/pbm_clocking.sv",
    "rtl/pbm_tail.sv",
    "rtl/pbm_dram.sv",
    "rtl/pbm_head.sv",
    "rtl/pbm_sched.sv",
    "rtl/pbm_cfg.sv",
    "rtl/kersey_pbm.sv"
  ],
  "inc": [],
  "defines": {
    "PBM_NUM_QUEUES": "64"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kersey_pbm_tb",
    "files": [
      "tb/kersey_pbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=round_robin +latency=2 +tolerated=2",
      "+test=round_robin +active=32 +latency=50 +tolerated=2",
      "+test=round_robin +latency=60 +tolerated=2",
      "+test=light_then_full",
      "+test=open_block",
      "+test=small_region",
      "+test=idle_gaps",
      "+test=resets",
      "+test=protocol",
      "+test=write_stall",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kersey_pbm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kersey_pbm_q64/config.mk",
    "sdc": [
      "constraints/kersey_pbm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Analysis of a Memory Architecture for Fast Packet Buffers",
      "OR Project Group II: Packet Buffer Proposal"
    ]
  }
}
