{
  "top": "canopus_ats",
  "files": [
    "rtl/canopus_pkg.sv",
    "rtl/canopus_ats.sv",
    "rtl/causal_gen.sv",
    "rtl/cfg_ring.sv",
    "rtl/clock_gate.sv",
    "rtl/dispatch_path.sv",
    "rtl/fp_add.sv",
    "rtl/fp_exp2.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_recip.sv",
    "rtl/mem_bist.sv",
    "rtl/merge_lane.sv",
    "rtl/merge_path.sv",
    "rtl/merge_scalar.sv",
    "rtl/partial_store.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_cell.sv",
    "rtl/tile_balancer.sv",
    "rtl/work_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "canopus_ats_tb",
    "files": [
      "tb/canopus_fp_pkg.sv",
      "tb/canopus_tb_pkg.sv",
      "tb/canopus_ats_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=dispatch",
      "+test=mixed",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=bist",
      "+test=bist_fault +sram_fault=fakeram_256x128",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/merge.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/canopus_ats.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
