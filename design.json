{
  "top": "outwash_cpr",
  "files": [
    "rtl/models/fakeregfile_64x64.v",
    "rtl/models/fakeregfile_32x46.v",
    "rtl/cpr_clock_gate.v",
    "rtl/cpr_sync.v",
    "rtl/cpr_reset_sync.v",
    "rtl/cpr_ram_64x64.v",
    "rtl/cpr_ram_32x46.v",
    "rtl/cpr_sector.v",
    "rtl/cpr_vector.v",
    "rtl/cpr_tree.v",
    "rtl/cpr_subtract.v",
    "rtl/cpr_window.v",
    "rtl/cpr_cordic.v",
    "rtl/cpr_unwrap.v",
    "rtl/cpr_loop.v",
    "rtl/cpr_nco.v",
    "rtl/cpr_ramp.v",
    "rtl/cpr_phase.v",
    "rtl/cpr_sincos.v",
    "rtl/cpr_rotate.v",
    "rtl/cpr_delay_line.v",
    "rtl/cpr_ring.v",
    "rtl/outwash_cpr.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cpr_tb",
    "files": ["tb/cpr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half_first",
      "+test=half_second",
      "+test=idle",
      "+test=restart",
      "+test=window",
      "+test=gains",
      "+test=freq_step",
      "+test=corners",
      "+test=phases",
      "+test=resets",
      "+test=resets_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/outwash_cpr.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
