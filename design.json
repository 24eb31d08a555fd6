{
  "top": "stap",
  "files": [
    "rtl/ahb_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/bf_align.sv",
    "rtl/bf_lane.sv",
    "rtl/bf_schedule.sv",
    "rtl/bridge_core.sv",
    "rtl/carrier_nco.sv",
    "rtl/clock_gate.sv",
    "rtl/code_nco.sv",
    "rtl/code_reader.sv",
    "rtl/correlator.sv",
    "rtl/cov_pair.sv",
    "rtl/despread_sum.sv",
    "rtl/despreader.sv",
    "rtl/engine_bank.sv",
    "rtl/engine_covariance.sv",
    "rtl/engine_mac.sv",
    "rtl/engine_multiplier.sv",
    "rtl/engine_reciprocal.sv",
    "rtl/engine_sequencer.sv",
    "rtl/epoch_in.sv",
    "rtl/gated_register.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/regfile.sv",
    "rtl/regfile_config.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_in.sv",
    "rtl/snapshot.sv",
    "rtl/sram_1p.sv",
    "rtl/sync_bit.sv",
    "rtl/tap_line.sv",
    "rtl/weight_engine.sv",
    "rtl/weight_store.sv",
    "rtl/stap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "tb/stap_tb_pkg.sv",
      "tb/stap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.25",
      "+test=overload +period_ns=6.25",
      "+test=sweep +period_ns=6.25",
      "+test=mbist +period_ns=6.25",
      "+test=update_reset +period_ns=6.25",
      "+test=overrun +period_ns=6.25",
      "+test=registers +period_ns=6.25",
      "+test=resets +period_ns=6.25",
      "+test=random_resets +seed=1 +period_ns=6.25",
      "+test=random_resets +seed=2 +period_ns=6.25",
      "+test=meetings +period_ns=6.25",
      "+test=overrun_irq +period_ns=6.25"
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
