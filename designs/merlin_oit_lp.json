{
  "top": "merlin_oit",
  "files": [
    "build/eco/src/rtl/merlin_pkg.sv",
    "build/eco/src/rtl/merlin_clock_gate.sv",
    "build/eco/src/rtl/merlin_check_arm.sv",
    "build/eco/src/rtl/slice_scale.sv",
    "build/eco/src/rtl/slice_insert.sv",
    "build/eco/src/rtl/slice_merge.sv",
    "build/eco/src/rtl/slice_resolve.sv",
    "build/eco/src/rtl/slice_array_cache.sv",
    "build/eco/src/rtl/slice_fill_evict.sv",
    "build/eco/src/rtl/slice_window.sv",
    "build/eco/src/rtl/merlin_slice.sv",
    "build/eco/src/rtl/merlin_sync.sv",
    "build/eco/src/rtl/merlin_reset_sync.sv",
    "build/eco/src/rtl/merlin_sram.sv",
    "build/eco/src/rtl/merlin_revision.sv",
    "build/eco/src/rtl/oit_clock_reset.sv",
    "build/eco/src/rtl/oit_distributor.sv",
    "build/eco/src/rtl/oit_bank.sv",
    "build/eco/src/rtl/oit_layer_store.sv",
    "build/eco/src/rtl/oit_result_collector.sv",
    "build/eco/src/rtl/oit_ring_stop.sv",
    "build/eco/src/rtl/oit_registers.sv",
    "build/eco/src/rtl/oit_ring_node.sv",
    "build/eco/src/rtl/merlin_oit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "merlin_oit_tb",
    "files": [
      "build/eco/src/tb/oit_reference.sv",
      "build/eco/src/tb/merlin_oit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ordering.frag.hex",
      "tests/cases/ordering.result.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=backpressure",
      "+test=ordering",
      "+test=tiles",
      "+test=dirty_quads",
      "+test=pinned",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/oit_model.py",
  "macros": [
    "fakeram_256x128",
    "merlin_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/merlin_oit_lp.tcl",
    "sdc": [
      "constraints/merlin_oit_lp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_resolve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
