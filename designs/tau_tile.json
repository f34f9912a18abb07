{
  "top": "tau_tile",
  "files": [
    "rtl/common/tau_clock_gate.sv",
    "rtl/tile/tau_calibration.sv",
    "rtl/tile/tau_claim_arbiter.sv",
    "rtl/tile/tau_classifier.sv",
    "rtl/tile/tau_distance.sv",
    "rtl/tile/tau_hypotheses.sv",
    "rtl/tile/tau_isolation.sv",
    "rtl/tile/tau_mass_unit.sv",
    "rtl/tile/tau_output_list.sv",
    "rtl/tile/tau_pair_terms.sv",
    "rtl/tile/tau_rank.sv",
    "rtl/tile/tau_seed_list.sv",
    "rtl/tile/tau_seed_strip.sv",
    "rtl/tile/tau_seed_table.sv",
    "rtl/tile/tau_strip_builder.sv",
    "rtl/tile/tau_tile.sv",
    "rtl/tile/tau_tile_config.sv",
    "rtl/tile/tau_tile_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tau_tile_tb",
    "files": [
      "tb/tau_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config +noise=1",
      "+test=corners +noise=1",
      "+test=border +noise=1",
      "+test=reset",
      "+test=order +noise=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tau_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tau_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_tile_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
