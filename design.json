{
  "top": "atria_ics",
  "files": [
    "rtl/ics_pkg.sv",
    "rtl/atria_ics.sv",
    "rtl/gj_datapath.sv",
    "rtl/gj_engine.sv",
    "rtl/gj_reciprocal.sv",
    "rtl/ics_clock_gate.sv",
    "rtl/ics_collect.sv",
    "rtl/ics_dispatch.sv",
    "rtl/ics_input.sv",
    "rtl/ics_lookup.sv",
    "rtl/ics_mailbox.sv",
    "rtl/ics_reset_sync.sv",
    "rtl/ics_ring_top.sv",
    "rtl/ics_sram_256x32.sv",
    "rtl/ics_sram_2p_256x32.sv",
    "rtl/ics_sram_512x64.sv",
    "rtl/ics_sram_64x64.sv",
    "rtl/ics_sync.sv",
    "rtl/part_bank.sv",
    "rtl/part_lane.sv",
    "rtl/part_port.sv",
    "rtl/part_ring.sv",
    "rtl/part_round.sv",
    "rtl/solve_part.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atria_tb",
    "files": [
      "tb/models/sg13g2_slgcp_1.v",
      "tb/atria_tb_pkg.sv",
      "tb/atria_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/config_words.hex",
      "tests/cases/changed_word.hex",
      "tests/cases/changed_base.hex",
      "tests/cases/table_states.hex",
      "tests/cases/coefficients.hex",
      "tests/cases/currents.hex",
      "tests/cases/solve_checks.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back +ring_ns=20",
      "+test=miss_hit_lru +ring_ns=20",
      "+test=backpressure +ring_ns=20",
      "+test=core_reset +ring_ns=20",
      "+test=ring_reset,update_traffic +ring_ns=20",
      "+test=mailbox_reset +ring_ns=20",
      "+test=flush_stamps +ring_ns=20",
      "+test=validate_race +ring_ns=20",
      "+test=mixed_random +ring_ns=20 +seed=3",
      "+test=extremes +ring_ns=20",
      "+test=discard,discard_race,discard_pair,discard_clear,discard_resets,discard_fallback +ring_ns=20"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/atria_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "solve_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/atria_ics.sdc"
    ]
  },
  "goal": {
    "figure": "solve_interval_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
