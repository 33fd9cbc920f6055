{
  "top": "acl_top",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_part_pkg.sv",
    "rtl/acl_sync.sv",
    "rtl/acl_reset_sync.sv",
    "rtl/acl_sram_256x32.sv",
    "rtl/acl_sram_2048x39.sv",
    "rtl/acl_ingress.sv",
    "rtl/acl_descriptor.sv",
    "rtl/acl_dispatch.sv",
    "rtl/acl_reorder.sv",
    "rtl/acl_result.sv",
    "rtl/acl_config.sv",
    "rtl/acl_ring.sv",
    "rtl/acl_status.sv",
    "rtl/acl_top.sv",
    "rtl/acl_clock_gate.sv",
    "rtl/acl_sram_256x64.sv",
    "rtl/acl_part_code_bank.sv",
    "rtl/acl_part_contexts.sv",
    "rtl/acl_part_decoder.sv",
    "rtl/acl_part_sparse_match.sv",
    "rtl/acl_part_sparse_select.sv",
    "rtl/acl_part_decode.sv",
    "rtl/acl_part_merge.sv",
    "rtl/acl_part_queue.sv",
    "rtl/acl_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    }
  ],
  "bench": {
    "top": "acl_top_tb",
    "files": [
      "tb/acl_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=config",
      "+test=edges",
      "+test=reorder",
      "+test=review",
      "+test=status_reset",
      "+test=key_drops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_2048x39",
    "acl_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_top/config.mk",
    "sdc": [
      "flow/acl_top/acl_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_keys_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
