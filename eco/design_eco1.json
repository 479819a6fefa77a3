{
  "top": "kersey_pbm",
  "files": [
    "build/eco1/src/rtl/pbm_sram_256x128.sv",
    "build/eco1/src/rtl/pbm_sram_256x32.sv",
    "build/eco1/src/rtl/pbm_regfile_64x64.sv",
    "build/eco1/src/rtl/pbm_clock_gate.sv",
    "build/eco1/src/rtl/pbm_clock_mux.sv",
    "build/eco1/src/rtl/pbm_sync.sv",
    "build/eco1/src/rtl/pbm_clocking.sv",
    "build/eco1/src/rtl/pbm_tail.sv",
    "build/eco1/src/rtl/pbm_dram.sv",
    "build/eco1/src/rtl/pbm_head.sv",
    "build/eco1/src/rtl/pbm_sched.sv",
    "build/eco1/src/rtl/pbm_cfg.sv",
    "build/eco1/src/rtl/kersey_pbm.sv"
  ],
  "inc": [],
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
      "build/eco1/src/tb/kersey_pbm_tb.sv"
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
    "config": "flow/config.mk",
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