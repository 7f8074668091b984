{
  "top": "kookaburra",
  "files": [
    "rtl/kb_pkg.sv",
    "rtl/kb_sync.sv",
    "rtl/kb_reset_sync.sv",
    "rtl/kb_clock_gate.sv",
    "rtl/kb_sram_256x32.sv",
    "rtl/kb_sram_128x256.sv",
    "rtl/kb_sram_64x256.sv",
    "rtl/kb_fp32_sub_unpack.sv",
    "rtl/kb_fp32_sub_align.sv",
    "rtl/kb_fp32_sub_add.sv",
    "rtl/kb_fp32_sub_round.sv",
    "rtl/kb_revision.sv",
    "rtl/kb_apb_registers.sv",
    "rtl/kb_core_control.sv",
    "rtl/kb_registers.sv",
    "rtl/kb_ingress.sv",
    "rtl/kb_encode_axis.sv",
    "rtl/kb_encode.sv",
    "rtl/kb_carry_save_adder.sv",
    "rtl/kb_carry_save_tree.sv",
    "rtl/kb_bin_pointers.sv",
    "rtl/kb_scatter.sv",
    "rtl/kb_lowest_set.sv",
    "rtl/kb_histogram.sv",
    "rtl/kb_tree_plane.sv",
    "rtl/kb_tree_merge.sv",
    "rtl/kb_tree_chunks.sv",
    "rtl/kb_tree.sv",
    "rtl/kb_lane_queue.sv",
    "rtl/kb_lanes.sv",
    "rtl/kookaburra.sv"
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
      "tb/kookaburra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=fp_special",
      "+test=blocks",
      "+test=apb",
      "+test=tree_sparse",
      "+test=tree_deep",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kookaburra_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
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
