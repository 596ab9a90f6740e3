{
    "top": "nbis",
    "files": [
        "build/release_1_4/src/rtl/nbis_pkg.sv",
        "build/release_1_4/src/rtl/sync_bit.sv",
        "build/release_1_4/src/rtl/handshake_receive.sv",
        "build/release_1_4/src/rtl/handshake_send.sv",
        "build/release_1_4/src/rtl/reset_sync.sv",
        "build/release_1_4/src/rtl/clock_gate.sv",
        "build/release_1_4/src/rtl/cdc.sv",
        "build/release_1_4/src/rtl/cir_accum.sv",
        "build/release_1_4/src/rtl/fft_butterfly.sv",
        "build/release_1_4/src/rtl/fft_schedule.sv",
        "build/release_1_4/src/rtl/fraction_divide.sv",
        "build/release_1_4/src/rtl/integer_sqrt.sv",
        "build/release_1_4/src/rtl/peak_refine.sv",
        "build/release_1_4/src/rtl/peak_search.sv",
        "build/release_1_4/src/rtl/power_accumulate.sv",
        "build/release_1_4/src/rtl/detector.sv",
        "build/release_1_4/src/rtl/lane_product.sv",
        "build/release_1_4/src/rtl/notch_channel.sv",
        "build/release_1_4/src/rtl/notch_residue.sv",
        "build/release_1_4/src/rtl/notch_bank.sv",
        "build/release_1_4/src/rtl/phasor_lookup.sv",
        "build/release_1_4/src/rtl/tap_link.sv",
        "build/release_1_4/src/rtl/regenerator.sv",
        "build/release_1_4/src/rtl/regs.sv",
        "build/release_1_4/src/rtl/sample_in.sv",
        "build/release_1_4/src/rtl/sram_sp512x64.sv",
        "build/release_1_4/src/rtl/sram_tp256x32.sv",
        "build/release_1_4/src/rtl/sram_tp512x32.sv",
        "build/release_1_4/src/rtl/nbis.sv"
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
            "build/release_1_4/src/tb/nbis_tb_monitor.sv",
            "build/release_1_4/src/tb/nbis_tb_status.sv",
            "build/release_1_4/src/tb/nbis_tb.sv"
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
