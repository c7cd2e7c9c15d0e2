{
  "top": "iso_engine",
  "files": [
    "rtl/iso_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_ctrl.sv",
    "rtl/ingress.sv",
    "rtl/sram_status.sv",
    "rtl/status_mem.sv",
    "rtl/mask.sv",
    "rtl/sram_line.sv",
    "rtl/line_ctrl.sv",
    "rtl/window.sv",
    "rtl/seed_find.sv",
    "rtl/ring_sum.sv",
    "rtl/lane_select.sv",
    "rtl/iso_lane.sv",
    "rtl/egress.sv",
    "rtl/iso_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iso_engine_tb",
    "files": [
      "tb/iso_engine_tb.sv",
      "tb/iso_engine_bench.sv",
      "tb/models/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=full",
      "+test=typical",
      "+test=idle",
      "+test=idle_cfg",
      "+test=cfg_in_event",
      "+test=framing",
      "+test=early_sof",
      "+test=back_to_back",
      "+test=segments",
      "+test=tag_reuse",
      "+test=reset_mid",
      "+test=scan_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/iso_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
