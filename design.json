{
  "top": "lepus_lap",
  "files": [
    "rtl/lap_reset_sync.v",
    "rtl/lap_clock_gate.v",
    "rtl/lap_macro_gate.v",
    "rtl/lap_sram_256x64.v",
    "rtl/lap_sram_64x64_1r1w.v",
    "rtl/lap_hash_context.v",
    "rtl/lap_hash_lht.v",
    "rtl/lap_hash_apt_tag.v",
    "rtl/lap_lht_update.v",
    "rtl/lap_apt_update.v",
    "rtl/lap_table_bank.v",
    "rtl/lap_path_history.v",
    "rtl/lap_lane_select.v",
    "rtl/lap_lane.v",
    "rtl/lap_inflight.v",
    "rtl/lap_train.v",
    "rtl/lap_probe_arbiter.v",
    "rtl/lap_vb_bank.v",
    "rtl/lap_control.v",
    "rtl/lap_csr.v",
    "rtl/lepus_lap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "axi_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lepus_lap_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/lap_model.sv",
      "tb/lepus_lap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=flush +seed=3 +pin_window",
      "+test=conflict +seed=4 +pin_window",
      "+test=axi +seed=5 +pin_window",
      "+test=reset +seed=6 +pin_window",
      "+test=review +seed=7 +pin_window",
      "+test=open +seed=8 +pin_window",
      "+test=random +seed=1 +pin_window",
      "+test=random +seed=2 +pin_window",
      "+test=random +seed=3 +pin_window",
      "+test=corner +seed=9 +pin_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lap_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
