{
  "top": "kirksville_reg",
  "files": [
    "build/eco/src/rtl/kirksville_reg.sv",
    "build/eco/src/rtl/kr_apb_regs.sv",
    "build/eco/src/rtl/kr_back.sv",
    "build/eco/src/rtl/kr_best_model.sv",
    "build/eco/src/rtl/kr_cfg_receive.sv",
    "build/eco/src/rtl/kr_cfg_send.sv",
    "build/eco/src/rtl/kr_clock_gate.sv",
    "build/eco/src/rtl/kr_corr_builder.sv",
    "build/eco/src/rtl/kr_event_receive.sv",
    "build/eco/src/rtl/kr_event_send.sv",
    "build/eco/src/rtl/kr_front.sv",
    "build/eco/src/rtl/kr_input_skid.sv",
    "build/eco/src/rtl/kr_loader.sv",
    "build/eco/src/rtl/kr_match_ctrl.sv",
    "build/eco/src/rtl/kr_match_lane.sv",
    "build/eco/src/rtl/kr_match_sum16.sv",
    "build/eco/src/rtl/kr_output_formatter.sv",
    "build/eco/src/rtl/kr_output_skid.sv",
    "build/eco/src/rtl/kr_ransac_ctrl.sv",
    "build/eco/src/rtl/kr_ransac_triplet.sv",
    "build/eco/src/rtl/kr_reset_sync.sv",
    "build/eco/src/rtl/kr_sampler.sv",
    "build/eco/src/rtl/kr_score_lane.sv",
    "build/eco/src/rtl/kr_solver.sv",
    "build/eco/src/rtl/kr_solver_adder.sv",
    "build/eco/src/rtl/kr_solver_element.sv",
    "build/eco/src/rtl/kr_solver_multiplier.sv",
    "build/eco/src/rtl/kr_solver_partial.sv",
    "build/eco/src/rtl/kr_solver_sequencer.sv",
    "build/eco/src/rtl/kr_solver_slice.sv",
    "build/eco/src/rtl/kr_sram_256x128.sv",
    "build/eco/src/rtl/kr_sram_256x64.sv",
    "build/eco/src/rtl/kr_sync.sv",
    "build/eco/src/rtl/kr_top_two.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kirksville_reg_tb",
    "files": [
      "build/eco/src/tb/kirksville_reg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=list +cases=build/eco/src/tests/cases",
      "+test=residual +cases=build/eco/src/tests/cases",
      "+test=small +cases=build/eco/src/tests/cases",
      "+test=limits +cases=build/eco/src/tests/cases",
      "+test=errors +cases=build/eco/src/tests/cases",
      "+test=backpressure +seed=1 +cases=build/eco/src/tests/cases",
      "+test=backpressure +seed=2 +cases=build/eco/src/tests/cases",
      "+test=reset_stream,apb_reset_stream,kept_beat_reset +cases=build/eco/src/tests/cases",
      "+test=reset_cdc +cases=build/eco/src/tests/cases",
      "+test=reset_min +seed=3 +cases=build/eco/src/tests/cases",
      "+test=apb,apb_misaligned +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/frame.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
