{
  "top": "vfa_top",
  "files": [
    "build/grade_950/src/rtl/vfa_pkg.sv",
    "build/grade_950/src/rtl/vfa_clock_gate.sv",
    "build/grade_950/src/rtl/vfa_tile_decode.sv",
    "build/grade_950/src/rtl/vfa_add_unpack.sv",
    "build/grade_950/src/rtl/vfa_add_lzc.sv",
    "build/grade_950/src/rtl/vfa_add_slot.sv",
    "build/grade_950/src/rtl/vfa_add.sv",
    "build/grade_950/src/rtl/vfa_cmp_classify.sv",
    "build/grade_950/src/rtl/vfa_cmp.sv",
    "build/grade_950/src/rtl/vfa_cvt_element.sv",
    "build/grade_950/src/rtl/vfa_cvt.sv",
    "build/grade_950/src/rtl/vfa_tile.sv",
    "build/grade_950/src/rtl/vfa_sync.sv",
    "build/grade_950/src/rtl/vfa_reset_sync.sv",
    "build/grade_950/src/rtl/vfa_regfile.sv",
    "build/grade_950/src/rtl/vfa_issue.sv",
    "build/grade_950/src/rtl/vfa_queue.sv",
    "build/grade_950/src/rtl/vfa_ctrl_copy.sv",
    "build/grade_950/src/rtl/vfa_flags_resp.sv",
    "build/grade_950/src/rtl/vfa_ahb.sv",
    "build/grade_950/src/rtl/vfa_decode.sv",
    "build/grade_950/src/rtl/vfa_seq.sv",
    "build/grade_950/src/rtl/vfa_fold_mux.sv",
    "build/grade_950/src/rtl/vfa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vfa_tb",
    "files": [
      "build/grade_950/src/tb/vfa_tb_pkg.sv",
      "build/grade_950/src/tb/vfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +hclk_offset_ps=371",
      "+test=latency +hclk_offset_ps=371",
      "+test=special +hclk_offset_ps=371",
      "+test=reduce +hclk_offset_ps=371",
      "+test=random +hclk_offset_ps=371",
      "+test=illegal +hclk_offset_ps=371",
      "+test=credit +hclk_offset_ps=371",
      "+test=reset_core +hclk_offset_ps=371",
      "+test=reset_fabric +hclk_offset_ps=371",
      "+test=flags_access +hclk_offset_ps=371",
      "+test=ctrl_write +hclk_offset_ps=371",
      "+test=idle +hclk_offset_ps=371"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vfa_model.py",
  "macros": [
    "fakeregfile_64x64",
    "vfa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vfa_top_950.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
