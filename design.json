{
  "top": "vdtlb_top",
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
    "rtl/vdtlb_slice.sv",
    "rtl/vdtlb_sync.sv",
    "rtl/vdtlb_reset_sync.sv",
    "rtl/vdtlb_request_buffer.sv",
    "rtl/vdtlb_dispatch.sv",
    "rtl/vdtlb_tag_delay.sv",
    "rtl/vdtlb_response_fifo.sv",
    "rtl/vdtlb_drain_check.sv",
    "rtl/vdtlb_fill_unit.sv",
    "rtl/vdtlb_inv_unit.sv",
    "rtl/vdtlb_ahb_slave.sv",
    "rtl/vdtlb_reg_file.sv",
    "rtl/vdtlb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vdtlb_top_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/model/vdtlb_model_pkg.sv",
      "tb/top/vdtlb_top_tb.sv"
    ],
    "inc": [],
    "defines": [
      "VDTLB_SRAM_CLOCK_CHECK"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=race +seed=2",
      "+test=hold +seed=3",
      "+test=pages +seed=4",
      "+test=registers +seed=5",
      "+test=reset_handshake +seed=6",
      "+test=reset_core +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_fab +seed=8",
      "+test=reset_both +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random +seed=10",
      "+test=random +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_core +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/vdtlb_model_pkg.sv",
  "macros": [
    "vdtlb_slice",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/top.mk",
    "sdc": [
      "constraints/vdtlb_top_func.sdc"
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