{
  "top": "songea_wce",
  "files": [
    "build/songea_wce_eco1/src/rtl/wce_base.v",
    "build/songea_wce_eco1/src/rtl/wce_cfg.v",
    "build/songea_wce_eco1/src/rtl/wce_clamp.v",
    "build/songea_wce_eco1/src/rtl/wce_commit.v",
    "build/songea_wce_eco1/src/rtl/wce_csel.v",
    "build/songea_wce_eco1/src/rtl/wce_dist.v",
    "build/songea_wce_eco1/src/rtl/wce_icg.v",
    "build/songea_wce_eco1/src/rtl/wce_join.v",
    "build/songea_wce_eco1/src/rtl/wce_lane.v",
    "build/songea_wce_eco1/src/rtl/wce_mbist.v",
    "build/songea_wce_eco1/src/rtl/wce_obuf.v",
    "build/songea_wce_eco1/src/rtl/wce_pack.v",
    "build/songea_wce_eco1/src/rtl/wce_part.v",
    "build/songea_wce_eco1/src/rtl/wce_pstate.v",
    "build/songea_wce_eco1/src/rtl/wce_pwr.v",
    "build/songea_wce_eco1/src/rtl/wce_ring.v",
    "build/songea_wce_eco1/src/rtl/wce_rst_sync.v",
    "build/songea_wce_eco1/src/rtl/wce_score.v",
    "build/songea_wce_eco1/src/rtl/wce_seg.v",
    "build/songea_wce_eco1/src/rtl/wce_slot.v",
    "build/songea_wce_eco1/src/rtl/wce_span.v",
    "build/songea_wce_eco1/src/rtl/wce_sram.v",
    "build/songea_wce_eco1/src/rtl/wce_sync.v",
    "build/songea_wce_eco1/src/rtl/wce_win.v",
    "build/songea_wce_eco1/src/rtl/songea_wce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "wce_tb",
    "files": [
      "build/songea_wce_eco1/src/tb/wce_part_watch.sv",
      "build/songea_wce_eco1/src/tb/wce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist +sram_fault=u_part1.u_win.u_sram_odd",
      "+test=mbist +sram_fault=u_obuf2,u_obuf0,u_part0.u_win.u_sram_even,u_part2.u_win.u_sram_even,u_part3.u_win.u_sram_odd",
      "+test=pwrdown",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=phases",
      "+test=eod",
      "+test=credits",
      "+test=ring",
      "+test=window +seed=3",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wce_model.py",
  "macros": [
    "fakeram_256x64",
    "wce_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/songea_wce.mk",
    "sdc": [
      "constraints/songea_wce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
