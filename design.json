{
  "top": "akialoa_ctr",
  "files": [
    "rtl/ctr_clock_gate.sv",
    "rtl/ctr_sync.sv",
    "rtl/ctr_reset_sync.sv",
    "rtl/ctr_sram_64x64.sv",
    "rtl/ctr_decompress.sv",
    "rtl/ctr_compress.sv",
    "rtl/ctr_lane_in.sv",
    "rtl/ctr_tower_map.sv",
    "rtl/ctr_split.sv",
    "rtl/ctr_stage_control.sv",
    "rtl/ctr_crossbar.sv",
    "rtl/ctr_accum_bank.sv",
    "rtl/ctr_sram_pair.sv",
    "rtl/ctr_readout.sv",
    "rtl/ctr_lane_out.sv",
    "rtl/ctr_apb_regs.sv",
    "rtl/akialoa_ctr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.2375,
      "target_ns": 6.2375
    },
    {
      "port": "apb_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "akialoa_ctr_tb",
    "files": [
      "model/ctr_model.sv",
      "tb/akialoa_ctr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=6.2375",
      "+test=conflicts",
      "+test=splits",
      "+test=framing",
      "+test=reenable +period_ns=6.2375",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7 +period_ns=6.2375",
      "+test=overrun",
      "+test=mapwin",
      "+test=apb +period_ns=6.2375",
      "+test=crossbar +rounds=10 +watchdog_ns=2000000",
      "+test=crossbar +seed=5",
      "+test=metal +period_ns=6.2375"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ctr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_cells_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
