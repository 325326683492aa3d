{
  "top": "chp",
  "files": [
    "rtl/chp_pkg.sv",
    "rtl/chp_sync.sv",
    "rtl/chp_clock_gate.sv",
    "rtl/chp_ram_256x128.sv",
    "rtl/chp_ram_64x256.sv",
    "rtl/chp_ram_128x64.sv",
    "rtl/chp_ahb_regs.sv",
    "rtl/chp_config_xfer.sv",
    "rtl/chp_status_xfer.sv",
    "rtl/chp_sequencer.sv",
    "rtl/chp_control.sv",
    "rtl/chp_ingress.sv",
    "rtl/chp_history.sv",
    "rtl/chp_corr_lane.sv",
    "rtl/chp_corr_update.sv",
    "rtl/chp_corr_engine.sv",
    "rtl/chp_corr_store.sv",
    "rtl/chp_divider.sv",
    "rtl/chp_solver_mac.sv",
    "rtl/chp_solver.sv",
    "rtl/chp_tap_store.sv",
    "rtl/chp_pred_lane.sv",
    "rtl/chp_predictor.sv",
    "rtl/chp_egress.sv",
    "rtl/chp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "chp_tb",
    "files": [
      "tb/chp_probe_pkg.sv",
      "tb/chp_ref_pkg.sv",
      "tb/chp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2 +users=3",
      "+test=config +seed=3",
      "+test=ahb +seed=4",
      "+test=stream_errors +seed=5",
      "+test=resets +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=degenerate +seed=8",
      "+test=virus +seed=9",
      "+test=vectors +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/chp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
