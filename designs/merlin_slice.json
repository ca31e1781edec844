{
  "top": "merlin_slice",
  "files": [
    "rtl/merlin_pkg.sv",
    "rtl/merlin_clock_gate.sv",
    "rtl/merlin_check_arm.sv",
    "rtl/slice_scale.sv",
    "rtl/slice_insert.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_resolve.sv",
    "rtl/slice_array_cache.sv",
    "rtl/slice_fill_evict.sv",
    "rtl/slice_window.sv",
    "rtl/merlin_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "merlin_oit_tb",
    "files": [
      "rtl/merlin_sync.sv",
      "rtl/merlin_reset_sync.sv",
      "rtl/merlin_sram.sv",
      "rtl/merlin_revision.sv",
      "rtl/oit_clock_reset.sv",
      "rtl/oit_distributor.sv",
      "rtl/oit_bank.sv",
      "rtl/oit_layer_store.sv",
      "rtl/oit_result_collector.sv",
      "rtl/oit_ring_stop.sv",
      "rtl/oit_registers.sv",
      "rtl/oit_ring_node.sv",
      "rtl/merlin_oit.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/oit_reference.sv",
      "tb/merlin_oit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ordering.frag.hex",
      "tests/cases/ordering.result.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
  "model": "model/oit_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/merlin_slice.tcl",
    "sdc": [
      "constraints/merlin_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
