{
  "top": "acl_top",
  "files": [
    "build/acl_top_eco1/source/rtl/acl_pkg.sv",
    "build/acl_top_eco1/source/rtl/acl_part_pkg.sv",
    "build/acl_top_eco1/source/rtl/acl_sync.sv",
    "build/acl_top_eco1/source/rtl/acl_reset_sync.sv",
    "build/acl_top_eco1/source/rtl/acl_sram_256x32.sv",
    "build/acl_top_eco1/source/rtl/acl_sram_2048x39.sv",
    "build/acl_top_eco1/source/rtl/acl_ingress.sv",
    "build/acl_top_eco1/source/rtl/acl_descriptor.sv",
    "build/acl_top_eco1/source/rtl/acl_dispatch.sv",
    "build/acl_top_eco1/source/rtl/acl_reorder.sv",
    "build/acl_top_eco1/source/rtl/acl_result.sv",
    "build/acl_top_eco1/source/rtl/acl_config.sv",
    "build/acl_top_eco1/source/rtl/acl_ring.sv",
    "build/acl_top_eco1/source/rtl/acl_status.sv",
    "build/acl_top_eco1/source/rtl/acl_top.sv",
    "build/acl_top_eco1/source/rtl/acl_clock_gate.sv",
    "build/acl_top_eco1/source/rtl/acl_sram_256x64.sv",
    "build/acl_top_eco1/source/rtl/acl_part_code_bank.sv",
    "build/acl_top_eco1/source/rtl/acl_part_contexts.sv",
    "build/acl_top_eco1/source/rtl/acl_part_decoder.sv",
    "build/acl_top_eco1/source/rtl/acl_part_sparse_match.sv",
    "build/acl_top_eco1/source/rtl/acl_part_sparse_select.sv",
    "build/acl_top_eco1/source/rtl/acl_part_decode.sv",
    "build/acl_top_eco1/source/rtl/acl_part_merge.sv",
    "build/acl_top_eco1/source/rtl/acl_part_queue.sv",
    "build/acl_top_eco1/source/rtl/acl_part.sv"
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
      "build/acl_top_eco1/source/tb/acl_top_tb.sv"
    ],
    "inc": [
      "build/acl_top_eco1/source/tb"
    ],
    "data": [
      "build/acl_top_eco1/source/tests/cases"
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
  "model": "build/acl_top_eco1/source/model/acl_model.py",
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
