{
  "top": "grake4",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/grake_cmul.sv",
    "rtl/grake_recip.sv",
    "rtl/grake_input.sv",
    "rtl/grake_history.sv",
    "rtl/grake_estimator.sv",
    "rtl/grake_rls.sv",
    "rtl/grake_weight.sv",
    "rtl/grake_combiner.sv",
    "rtl/grake_regs.sv",
    "rtl/grake_cfg_port.sv",
    "rtl/grake.sv",
    "rtl/grake4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.234,
      "target_ns": 7.234
    },
    {
      "port": "clk_cfg",
      "period_ns": 32.552,
      "target_ns": 32.552
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grake_tb",
    "files": [
      "tb/grake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/grake4/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +then=rewritten_later_row",
      "+test=five_codes +then=rls_strong",
      "+test=idle +then=rls_long",
      "+test=early_pieces +then=final_snapshot,latency_overlap",
      "+test=paced +then=replaced_final",
      "+test=stall +then=sat_overrun",
      "+test=config_change +then=held_request",
      "+test=windup +then=rls_halving",
      "+test=bad_beats +then=rewritten_row",
      "+test=core_reset +then=access_reset",
      "+test=cfg_reset +then=sat_never",
      "+test=registers +then=sat_sticky"
    ],
    "defines": [
      "GRAKE4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/grake_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grake4/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_slot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
