{
  "top": "luxor_snp",
  "files": [
    "rtl/common/snp_clock_gate.v",
    "rtl/common/snp_reset_sync.v",
    "rtl/common/snp_sram_256x48.v",
    "rtl/common/snp_sram_256x64.v",
    "rtl/common/snp_sram_64x64.v",
    "rtl/common/snp_sync.v",
    "rtl/partition/snp_channel_counters.v",
    "rtl/partition/snp_complex_mac.v",
    "rtl/partition/snp_memory_init.v",
    "rtl/partition/snp_partition.v",
    "rtl/partition/snp_product_align.v",
    "rtl/partition/snp_reciprocal.v",
    "rtl/partition/snp_reciprocal_seed.v",
    "rtl/partition/snp_sequencer.v",
    "rtl/partition/snp_snapshot_buffer.v",
    "rtl/partition/snp_swap_port.v",
    "rtl/top/luxor_snp.v",
    "rtl/top/snp_bist.v",
    "rtl/top/snp_core_config.v",
    "rtl/top/snp_distributor.v",
    "rtl/top/snp_gram_schmidt.v",
    "rtl/top/snp_gs_arbiter.v",
    "rtl/top/snp_gs_cmac.v",
    "rtl/top/snp_held_receiver.v",
    "rtl/top/snp_held_sender.v",
    "rtl/top/snp_inverse_sqrt.v",
    "rtl/top/snp_merge.v",
    "rtl/top/snp_ring_node.v",
    "rtl/top/snp_tap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "luxor_snp_tb",
    "files": [
      "tb/luxor_snp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=disabled",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=resets_min +verilator+rand+reset+2",
      "+test=ring_write",
      "+test=short",
      "+test=deadlock",
      "+test=quiet_strong",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/luxor_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "snp_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/luxor_snp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}