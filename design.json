{
  "top": "nbis",
  "files": [
    "rtl/nbis_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/handshake_receive.sv",
    "rtl/handshake_send.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc.sv",
    "rtl/cir_accum.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_schedule.sv",
    "rtl/fraction_divide.sv",
    "rtl/integer_sqrt.sv",
    "rtl/peak_refine.sv",
    "rtl/peak_search.sv",
    "rtl/power_accumulate.sv",
    "rtl/detector.sv",
    "rtl/lane_product.sv",
    "rtl/notch_channel.sv",
    "rtl/notch_residue.sv",
    "rtl/notch_bank.sv",
    "rtl/phasor_lookup.sv",
    "rtl/tap_link.sv",
    "rtl/regenerator.sv",
    "rtl/regs.sv",
    "rtl/sample_in.sv",
    "rtl/sram_sp512x64.sv",
    "rtl/sram_tp256x32.sv",
    "rtl/sram_tp512x32.sv",
    "rtl/nbis.sv"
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
      "tb/nbis_tb_monitor.sv",
      "tb/nbis_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=vectors +case=workload",
      "+test=vectors +case=update",
      "+test=vectors +case=offsets",
      "+test=vectors +case=leakage",
      "+test=vectors +case=busy",
      "+test=vectors +case=residue,midsymbol,offgrid",
      "+test=vectors +case=overrun",
      "+test=vectors +case=ampwrite",
      "+test=vectors +case=fixed,abort",
      "+test=resets",
      "+test=ahb",
      "+test=stalls +case=residue +seed=7"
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
