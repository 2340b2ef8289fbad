{
  "top": "vdtlb_slice",
  "files": [
    "rtl/vdtlb_pkg.sv",
    "rtl/vdtlb_sram_256x128.sv",
    "rtl/vdtlb_sram_64x256.sv",
    "rtl/vdtlb_clock_gate.sv",
    "rtl/vdtlb_slice_plru_pick.sv",
    "rtl/vdtlb_slice_plru_touch.sv",
    "rtl/vdtlb_slice_bank_state.sv",
    "rtl/vdtlb_slice_gb.sv",
    "rtl/vdtlb_slice_fill.sv",
    "rtl/vdtlb_slice_walk.sv",
    "rtl/vdtlb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vdtlb_slice_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/model/vdtlb_model_pkg.sv",
      "tb/slice/vdtlb_slice_tb.sv"
    ],
    "inc": [],
    "defines": [
      "VDTLB_SRAM_CLOCK_CHECK"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random_mixed +seed=1",
      "+test=set_sweep +seed=2",
      "+test=random_full_load +seed=3",
      "+test=evict_during_walk +seed=4",
      "+test=fill_across_walk_start +seed=5",
      "+test=walk_pace_full_load +seed=6",
      "+test=fill_wait_full_load +seed=7",
      "+test=sizes_and_masks +seed=8",
      "+test=response_fields +seed=9",
      "+test=range_walks +seed=10",
      "+test=reset_from_random_state +seed=11 +verilator+rand+reset+2",
      "+test=reset_mid_traffic +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/vdtlb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/slice.mk",
    "sdc": [
      "constraints/vdtlb_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "What every programmer should know about memory"
    ]
  }
}