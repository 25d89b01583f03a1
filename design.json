{
  "top": "srp",
  "files": [
    "rtl/srp_pkg.sv",
    "rtl/srp_sync.sv",
    "rtl/srp_reset_sync.sv",
    "rtl/srp_clock_gate.sv",
    "rtl/srp_clock_mux.sv",
    "rtl/srp_sram_2p512x32.sv",
    "rtl/srp_sram_2p1024x32.sv",
    "rtl/srp_sample_in.sv",
    "rtl/srp_bank.sv",
    "rtl/srp_cluster_queue.sv",
    "rtl/srp_window_expander.sv",
    "rtl/srp_coverage.sv",
    "rtl/srp_address_gen.sv",
    "rtl/srp_crossbar.sv",
    "rtl/srp_packer.sv",
    "rtl/srp_out_fifo.sv",
    "rtl/srp_ring_node.sv",
    "rtl/srp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srp_tb",
    "files": [
      "model/srp_model.sv",
      "tb/srp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=overlap",
      "+test=edges",
      "+test=ages",
      "+test=reset_alone",
      "+test=reset_sweep",
      "+test=registers",
      "+test=queue,capacity",
      "+test=jump"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srp_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/srp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
