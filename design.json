{
  "top": "pts",
  "files": [
    "rtl/pts_clock_gate.sv",
    "rtl/pts_sram_256x64.sv",
    "rtl/pts_reset.sv",
    "rtl/pts_config.sv",
    "rtl/pts_ingest.sv",
    "rtl/pts_spectrum_buffer.sv",
    "rtl/pts_cfar.sv",
    "rtl/pts_peak_writer.sv",
    "rtl/pts_peak_list_buffer.sv",
    "rtl/pts_claim_table.sv",
    "rtl/pts_lane.sv",
    "rtl/pts_min_tree.sv",
    "rtl/pts_accept.sv",
    "rtl/pts_assoc.sv",
    "rtl/pts_status.sv",
    "rtl/pts_output.sv",
    "rtl/pts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pts_tb",
    "files": [
      "tb/pts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=errors +seed=1",
      "+test=errors +seed=2 +source=full +sink=ready",
      "+test=reset +seed=2 +source=gaps +sink=stalls",
      "+test=gate_ties",
      "+test=random +seed=1",
      "+test=random +seed=2 +source=full +sink=stalls",
      "+test=stalls +case=workload +source=full +sink=stalls",
      "+test=reset +seed=74 +reset_spread=0 +sink=stalls",
      "+test=half_release +source=full +sink=ready"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pts_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/pts_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
