{
  "top": "evm_analyzer",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x32.sv",
    "rtl/sample_capture.sv",
    "rtl/delay_buffer.sv",
    "rtl/cubic_interpolator.sv",
    "rtl/timing_loop.sv",
    "rtl/packet_detector.sv",
    "rtl/carrier_loop.sv",
    "rtl/barker_demod.sv",
    "rtl/cck_demod.sv",
    "rtl/plcp_decoder.sv",
    "rtl/chip_respreader.sv",
    "rtl/chip_buffer.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_adder.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_gram.sv",
    "rtl/fit_lane.sv",
    "rtl/fit_solver.sv",
    "rtl/mask_analyzer.sv",
    "rtl/analyzer_control.sv",
    "rtl/apb_interface.sv",
    "rtl/register_file.sv",
    "rtl/result_port.sv",
    "rtl/raw_stream_pipe.sv",
    "rtl/evm_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.264,
      "target_ns": 8.264
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "evm_analyzer_tb",
    "files": [
      "tb/evm_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/sample_driver.sv",
      "tb/result_sink.sv",
      "tb/crossing_checker.sv",
      "tb/evm_harness.sv",
      "tb/evm_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=rates +seed=1 +level=0.5",
      "+test=rates_short +seed=2 +level=0.25",
      "+test=workload +seed=3",
      "+test=reset_core +then=reset_pending +seed=4",
      "+test=reset_apb +then=carrier_loop +seed=5",
      "+test=reset_both +then=loop_settling +seed=6",
      "+test=apb_only +seed=7",
      "+test=sifs +seed=8",
      "+test=one_axis +seed=9",
      "+test=timing +seed=10",
      "+test=registers +seed=11",
      "+test=impairments +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/generate_cases.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/evm_analyzer/setup.tcl",
    "sdc": [
      "constraints/clocks_func.sdc",
      "constraints/mode_func.sdc",
      "constraints/ports.sdc",
      "constraints/crossings.sdc"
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