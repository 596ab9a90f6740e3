{
    "top": "nbis",
    "files": [
        "build/release_2_3/src/rtl/nbis_pkg.sv",
        "build/release_2_3/src/rtl/sync_bit.sv",
        "build/release_2_3/src/rtl/handshake_receive.sv",
        "build/release_2_3/src/rtl/handshake_send.sv",
        "build/release_2_3/src/rtl/reset_sync.sv",
        "build/release_2_3/src/rtl/reset_cross.sv",
        "build/release_2_3/src/rtl/clock_gate.sv",
        "build/release_2_3/src/rtl/cdc.sv",
        "build/release_2_3/src/rtl/cir_accum.sv",
        "build/release_2_3/src/rtl/fft_butterfly.sv",
        "build/release_2_3/src/rtl/fft_schedule.sv",
        "build/release_2_3/src/rtl/fraction_divide.sv",
        "build/release_2_3/src/rtl/integer_sqrt.sv",
        "build/release_2_3/src/rtl/peak_refine.sv",
        "build/release_2_3/src/rtl/peak_search.sv",
        "build/release_2_3/src/rtl/power_accumulate.sv",
        "build/release_2_3/src/rtl/detector.sv",
        "build/release_2_3/src/rtl/lane_product.sv",
        "build/release_2_3/src/rtl/notch_channel.sv",
        "build/release_2_3/src/rtl/notch_residue.sv",
        "build/release_2_3/src/rtl/notch_bank.sv",
        "build/release_2_3/src/rtl/phasor_lookup.sv",
        "build/release_2_3/src/rtl/tap_link.sv",
        "build/release_2_3/src/rtl/regenerator.sv",
        "build/release_2_3/src/rtl/regs.sv",
        "build/release_2_3/src/rtl/sample_in.sv",
        "build/release_2_3/src/rtl/sram_sp512x64.sv",
        "build/release_2_3/src/rtl/sram_tp256x32.sv",
        "build/release_2_3/src/rtl/sram_tp512x32.sv",
        "build/release_2_3/src/rtl/nbis.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "core_clk",
            "period_ns": 7.2843,
            "target_ns": 7.2843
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
            "build/release_2_3/src/tb/nbis_tb_monitor.sv",
            "build/release_2_3/src/tb/nbis_tb_status.sv",
            "build/release_2_3/src/tb/nbis_tb_mends.sv",
            "build/release_2_3/src/tb/nbis_tb.sv"
        ],
        "inc": [],
        "data": [
            "build/release_2_3/cases"
        ],
        "seconds": 30,
        "plusargs": [
            "+test=vectors +case=workload +case_root=build/release_2_3/cases",
            "+test=vectors +case=update,offsets +case_root=build/release_2_3/cases",
            "+test=vectors +case=leakage,peaks +case_root=build/release_2_3/cases",
            "+test=vectors +case=busy,owncontent +case_root=build/release_2_3/cases",
            "+test=vectors +case=residue,midsymbol,offgrid,oneperiod +case_root=build/release_2_3/cases",
            "+test=vectors +case=overrun,ampwrite +case_root=build/release_2_3/cases",
            "+test=vectors +case=fixed,abort,saturation +case_root=build/release_2_3/cases",
            "+test=resets +case_root=build/release_2_3/cases",
            "+test=ahb +case_root=build/release_2_3/cases",
            "+test=stalls +case=residue +seed=7 +case_root=build/release_2_3/cases",
            "+test=saturation +case_root=build/release_2_3/cases",
            "+test=mends +case_root=build/release_2_3/cases"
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
