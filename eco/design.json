{
  "top": "nbis",
  "files": [
    "build/eco/src/rtl/nbis_pkg.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/handshake_receive.sv",
    "build/eco/src/rtl/handshake_send.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/cdc.sv",
    "build/eco/src/rtl/cir_accum.sv",
    "build/eco/src/rtl/fft_butterfly.sv",
    "build/eco/src/rtl/fft_schedule.sv",
    "build/eco/src/rtl/fraction_divide.sv",
    "build/eco/src/rtl/integer_sqrt.sv",
    "build/eco/src/rtl/peak_refine.sv",
    "build/eco/src/rtl/peak_search.sv",
    "build/eco/src/rtl/power_accumulate.sv",
    "build/eco/src/rtl/detector.sv",
    "build/eco/src/rtl/lane_product.sv",
    "build/eco/src/rtl/notch_channel.sv",
    "build/eco/src/rtl/notch_residue.sv",
    "build/eco/src/rtl/notch_bank.sv",
    "build/eco/src/rtl/phasor_lookup.sv",
    "build/eco/src/rtl/tap_link.sv",
    "build/eco/src/rtl/regenerator.sv",
    "build/eco/src/rtl/regs.sv",
    "build/eco/src/rtl/sample_in.sv",
    "build/eco/src/rtl/sram_sp512x64.sv",
    "build/eco/src/rtl/sram_tp256x32.sv",
    "build/eco/src/rtl/sram_tp512x32.sv",
    "build/eco/src/rtl/nbis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0128,
      "target_ns": 8.0128
    },
    {
      "port": "fab_clk",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nbis_tb",
    "files": [
      "build/eco/src/tb/nbis_tb_monitor.sv",
      "build/eco/src/tb/nbis_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=vectors +case=workload",
      "+test=vectors +case=update,offsets",
      "+test=vectors +case=leakage,peaks",
      "+test=vectors +case=busy,owncontent",
      "+test=vectors +case=residue,midsymbol,offgrid,oneperiod",
      "+test=vectors +case=overrun",
      "+test=vectors +case=ampwrite",
      "+test=vectors +case=fixed,abort,saturation",
      "+test=resets",
      "+test=ahb",
      "+test=stalls +case=residue +seed=7",
      "+test=saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/nbis_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
