{
  "top": "vfa_top",
  "files": [
    "rtl/vfa_pkg.sv",
    "rtl/vfa_clock_gate.sv",
    "rtl/vfa_tile_decode.sv",
    "rtl/vfa_add_unpack.sv",
    "rtl/vfa_add_lzc.sv",
    "rtl/vfa_add_slot.sv",
    "rtl/vfa_add.sv",
    "rtl/vfa_cmp_classify.sv",
    "rtl/vfa_cmp.sv",
    "rtl/vfa_cvt_element.sv",
    "rtl/vfa_cvt.sv",
    "rtl/vfa_tile.sv",
    "rtl/vfa_sync.sv",
    "rtl/vfa_regfile.sv",
    "rtl/vfa_issue.sv",
    "rtl/vfa_queue.sv",
    "rtl/vfa_ctrl_copy.sv",
    "rtl/vfa_flags_resp.sv",
    "rtl/vfa_ahb.sv",
    "rtl/vfa_decode.sv",
    "rtl/vfa_seq.sv",
    "rtl/vfa_fold_mux.sv",
    "rtl/vfa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "tb/vfa_tb_pkg.sv",
      "tb/vfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=special",
      "+test=reduce",
      "+test=random",
      "+test=illegal",
      "+test=credit",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=flags_access",
      "+test=ctrl_write"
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
      "constraints/vfa_top.func.sdc"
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
