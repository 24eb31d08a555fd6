{
  "top": "stap",
  "files": [
    "build/eco/src/rtl/ahb_bridge.sv",
    "build/eco/src/rtl/ahb_slave.sv",
    "build/eco/src/rtl/bf_align.sv",
    "build/eco/src/rtl/bf_lane.sv",
    "build/eco/src/rtl/bf_schedule.sv",
    "build/eco/src/rtl/bridge_core.sv",
    "build/eco/src/rtl/carrier_nco.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/code_nco.sv",
    "build/eco/src/rtl/code_reader.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/cov_pair.sv",
    "build/eco/src/rtl/despread_sum.sv",
    "build/eco/src/rtl/despreader.sv",
    "build/eco/src/rtl/engine_bank.sv",
    "build/eco/src/rtl/engine_covariance.sv",
    "build/eco/src/rtl/engine_mac.sv",
    "build/eco/src/rtl/engine_multiplier.sv",
    "build/eco/src/rtl/engine_reciprocal.sv",
    "build/eco/src/rtl/engine_sequencer.sv",
    "build/eco/src/rtl/epoch_in.sv",
    "build/eco/src/rtl/mbist_ctrl.sv",
    "build/eco/src/rtl/regfile.sv",
    "build/eco/src/rtl/regfile_config.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sample_in.sv",
    "build/eco/src/rtl/snapshot.sv",
    "build/eco/src/rtl/sram_1p.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/tap_line.sv",
    "build/eco/src/rtl/weight_engine.sv",
    "build/eco/src/rtl/weight_store.sv",
    "build/eco/src/rtl/stap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.833,
      "target_ns": 20.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stap_tb",
    "files": [
      "build/eco/src/tb/stap_tb_pkg.sv",
      "build/eco/src/tb/stap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=sweep",
      "+test=mbist",
      "+test=update_reset",
      "+test=overrun",
      "+test=registers",
      "+test=resets",
      "+test=random_resets +seed=1",
      "+test=random_resets +seed=2",
      "+test=meetings",
      "+test=overrun_irq"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/stap_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/stap_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
