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
      "build/eco/src/rtl/merlin_oit.sv",
      "build/eco/src/tb/models/fakeram_256x128.sv",
      "build/eco/src/tb/oit_reference.sv",
      "build/eco/src/tb/merlin_oit_tb.sv"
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
  "model": "build/eco/src/model/oit_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/merlin_slice_lp.tcl",
    "sdc": [
      "constraints/merlin_slice_lp.func.sdc"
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
