{
  "generated": "written by eco/design_eco1.py from design.json, with the RTL from build/eco1/rtl; do not edit",
  "top": "thistle_dir",
  "files": [
    "build/eco1/rtl/thistle_pkg.sv",
    "build/eco1/rtl/thistle_ahb.sv",
    "build/eco1/rtl/thistle_bridge.sv",
    "build/eco1/rtl/thistle_clock_gate.sv",
    "build/eco1/rtl/thistle_dir.sv",
    "build/eco1/rtl/thistle_dir_array.sv",
    "build/eco1/rtl/thistle_encode.sv",
    "build/eco1/rtl/thistle_expand.sv",
    "build/eco1/rtl/thistle_issue.sv",
    "build/eco1/rtl/thistle_lookup.sv",
    "build/eco1/rtl/thistle_pending.sv",
    "build/eco1/rtl/thistle_pending_entry.sv",
    "build/eco1/rtl/thistle_pipeline.sv",
    "build/eco1/rtl/thistle_pointers.sv",
    "build/eco1/rtl/thistle_pool.sv",
    "build/eco1/rtl/thistle_popcount_back.sv",
    "build/eco1/rtl/thistle_popcount_front.sv",
    "build/eco1/rtl/thistle_regs.sv",
    "build/eco1/rtl/thistle_reset_sync.sv",
    "build/eco1/rtl/thistle_sram_dir.sv",
    "build/eco1/rtl/thistle_sram_pool.sv",
    "build/eco1/rtl/thistle_sync.sv",
    "build/eco1/rtl/thistle_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thistle_tb",
    "files": [
      "tb/thistle_tb_pkg.sv",
      "tb/thistle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bank_alternate+formats +seed=1",
      "+test=victims +seed=1",
      "+test=retry_full +seed=1",
      "+test=absent_nodes +seed=1",
      "+test=ack_errors +seed=1",
      "+test=registers+control_lock +seed=1",
      "+test=resets+resets_ahb +seed=1",
      "+test=review +seed=1",
      "+test=victim_retry+stress +seed=1",
      "+test=reset_enables +seed=1",
      "+test=coarse_victim+coarse_handover +seed=1"
    ],
    "defines": [
      "THISTLE_BENCH"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/thistle_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hashed_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
