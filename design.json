{
  "top": "batanghari_tau",
  "files": [
    "rtl/common/tau_clock_gate.sv",
    "rtl/common/tau_sram_256x128.sv",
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
    "rtl/tile/tau_tile_store.sv",
    "rtl/top/batanghari_tau.sv",
    "rtl/top/tau_apply_control.sv",
    "rtl/top/tau_axi_slave.sv",
    "rtl/top/tau_count_table.sv",
    "rtl/top/tau_event_counter.sv",
    "rtl/top/tau_feeder.sv",
    "rtl/top/tau_ingress.sv",
    "rtl/top/tau_merge.sv",
    "rtl/top/tau_merge_buffer.sv",
    "rtl/top/tau_merge_node.sv",
    "rtl/top/tau_phi_global.sv",
    "rtl/top/tau_register_file.sv",
    "rtl/top/tau_regs.sv",
    "rtl/top/tau_scheduler.sv",
    "rtl/top/tau_status_counter.sv",
    "rtl/top/tau_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "batanghari_tau_tb",
    "files": [
      "tb/batanghari_tau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sram_split +noise=1",
      "+test=stale",
      "+test=overflow",
      "+test=cut_regions",
      "+test=apply +seed=3",
      "+test=resets",
      "+test=axi +seed=5 +noise=1",
      "+test=border",
      "+test=reset_axi +seed=7",
      "+test=bursts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tau_model.py",
  "macros": [
    "fakeram_256x128",
    "tau_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/batanghari_tau.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_block_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
