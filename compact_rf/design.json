{
  "top": "kookaburra",
  "files": [
    "build/compact_rf/src/rtl/kb_pkg.sv",
    "build/compact_rf/src/rtl/kb_sync.sv",
    "build/compact_rf/src/rtl/kb_reset_sync.sv",
    "build/compact_rf/src/rtl/kb_clock_gate.sv",
    "build/compact_rf/src/rtl/kb_sram_256x32.sv",
    "build/compact_rf/src/rtl/kb_sram_128x256.sv",
    "build/compact_rf/src/rtl/kb_sram_64x256.sv",
    "build/compact_rf/src/rtl/kb_fp32_sub_unpack.sv",
    "build/compact_rf/src/rtl/kb_fp32_sub_align.sv",
    "build/compact_rf/src/rtl/kb_fp32_sub_add.sv",
    "build/compact_rf/src/rtl/kb_fp32_sub_round.sv",
    "build/compact_rf/src/rtl/kb_revision.sv",
    "build/compact_rf/src/rtl/kb_apb_registers.sv",
    "build/compact_rf/src/rtl/kb_core_control.sv",
    "build/compact_rf/src/rtl/kb_registers.sv",
    "build/compact_rf/src/rtl/kb_ingress.sv",
    "build/compact_rf/src/rtl/kb_encode_axis.sv",
    "build/compact_rf/src/rtl/kb_encode.sv",
    "build/compact_rf/src/rtl/kb_carry_save_adder.sv",
    "build/compact_rf/src/rtl/kb_carry_save_tree.sv",
    "build/compact_rf/src/rtl/kb_bin_pointers.sv",
    "build/compact_rf/src/rtl/kb_scatter.sv",
    "build/compact_rf/src/rtl/kb_lowest_set.sv",
    "build/compact_rf/src/rtl/kb_histogram.sv",
    "build/compact_rf/src/rtl/kb_tree_plane.sv",
    "build/compact_rf/src/rtl/kb_tree_merge.sv",
    "build/compact_rf/src/rtl/kb_tree_chunks.sv",
    "build/compact_rf/src/rtl/kb_tree.sv",
    "build/compact_rf/src/rtl/kb_lane_queue.sv",
    "build/compact_rf/src/rtl/kb_lanes.sv",
    "build/compact_rf/src/rtl/kookaburra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kookaburra_tb",
    "files": [
      "build/compact_rf/src/tb/kookaburra_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/compact_rf/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/compact_rf/src/tests/cases",
      "+test=idle +cases=build/compact_rf/src/tests/cases",
      "+test=quarter +cases=build/compact_rf/src/tests/cases",
      "+test=backpressure +cases=build/compact_rf/src/tests/cases",
      "+test=reset_core +cases=build/compact_rf/src/tests/cases",
      "+test=reset_apb +cases=build/compact_rf/src/tests/cases",
      "+test=fp_special +cases=build/compact_rf/src/tests/cases",
      "+test=blocks +cases=build/compact_rf/src/tests/cases",
      "+test=apb +cases=build/compact_rf/src/tests/cases",
      "+test=tree_sparse +cases=build/compact_rf/src/tests/cases",
      "+test=tree_deep +cases=build/compact_rf/src/tests/cases",
      "+test=mixed +seed=3 +cases=build/compact_rf/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/compact_rf/src/model/kookaburra_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kookaburra_func.sdc"
    ]
  },
  "goal": {
    "figure": "sort_cycles_per_key",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
