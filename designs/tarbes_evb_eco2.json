{
  "top": "tarbes_evb",
  "files": [
    "build/eco2/tree/rtl/evb_sync.sv",
    "build/eco2/tree/rtl/evb_reset_sync.sv",
    "build/eco2/tree/rtl/evb_clock_gate.sv",
    "build/eco2/tree/rtl/evb_sram_2p_256x32.sv",
    "build/eco2/tree/rtl/evb_domain_bridge.sv",
    "build/eco2/tree/rtl/evb_header_queue.sv",
    "build/eco2/tree/rtl/evb_link_decoder.sv",
    "build/eco2/tree/rtl/evb_link_buffer.sv",
    "build/eco2/tree/rtl/evb_aligner.sv",
    "build/eco2/tree/rtl/evb_sequencer.sv",
    "build/eco2/tree/rtl/evb_config.sv",
    "build/eco2/tree/rtl/evb_compactor.sv",
    "build/eco2/tree/rtl/evb_event_buffer.sv",
    "build/eco2/tree/rtl/evb_output.sv",
    "build/eco2/tree/rtl/evb_drop_counter.sv",
    "build/eco2/tree/rtl/tarbes_evb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "link_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tarbes_evb_tb",
    "files": [
      "build/eco2/tree/tb/evb_bench_pkg.sv",
      "build/eco2/tree/tb/tarbes_evb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=config",
      "+test=errors",
      "+test=guard",
      "+test=backpressure",
      "+test=reset_lone",
      "+test=reset_min",
      "+test=reset_sweep",
      "+test=reset_rounds",
      "+test=full_load",
      "+test=workload",
      "+test=latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco2/tree/doc/specification.rst",
  "model": "build/eco2/tree/model/evb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/tarbes_evb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cluster_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
