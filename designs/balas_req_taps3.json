{
  "top": "balas_req",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/history_ram.sv",
    "rtl/tap_ram.sv",
    "rtl/stream_in.sv",
    "rtl/config_regs.sv",
    "rtl/history_copy.sv",
    "rtl/echo_gain.sv",
    "rtl/echo_tap.sv",
    "rtl/echo_sum.sv",
    "rtl/tail_update.sv",
    "rtl/short_eq.sv",
    "rtl/rde_error.sv",
    "rtl/tail_error.sv",
    "rtl/tap_update.sv",
    "rtl/tap_sequencer.sv",
    "rtl/stream_out.sv",
    "rtl/balas_req.sv"
  ],
  "inc": [],
  "defines": ["BALAS_REQ_TAPS_PER_ARM=3"],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "balas_req_tb",
    "files": ["tb/balas_req_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "defines": ["BALAS_REQ_TAPS_PER_ARM=3"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=product_corner",
      "+test=delays",
      "+test=registers",
      "+test=staging",
      "+test=tail_converge",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/balas_req_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
