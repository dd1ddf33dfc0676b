{
  "top": "vfa_top",
  "files": [
    "build/eco/src/rtl/vfa_pkg.sv",
    "build/eco/src/rtl/vfa_clock_gate.sv",
    "build/eco/src/rtl/vfa_tile_decode.sv",
    "build/eco/src/rtl/vfa_add_unpack.sv",
    "build/eco/src/rtl/vfa_add_lzc.sv",
    "build/eco/src/rtl/vfa_add_slot.sv",
    "build/eco/src/rtl/vfa_add.sv",
    "build/eco/src/rtl/vfa_cmp_classify.sv",
    "build/eco/src/rtl/vfa_cmp.sv",
    "build/eco/src/rtl/vfa_cvt_element.sv",
    "build/eco/src/rtl/vfa_cvt.sv",
    "build/eco/src/rtl/vfa_tile.sv",
    "build/eco/src/rtl/vfa_sync.sv",
    "build/eco/src/rtl/vfa_reset_sync.sv",
    "build/eco/src/rtl/vfa_regfile.sv",
    "build/eco/src/rtl/vfa_issue.sv",
    "build/eco/src/rtl/vfa_queue.sv",
    "build/eco/src/rtl/vfa_ctrl_copy.sv",
    "build/eco/src/rtl/vfa_flags_resp.sv",
    "build/eco/src/rtl/vfa_ahb.sv",
    "build/eco/src/rtl/vfa_decode.sv",
    "build/eco/src/rtl/vfa_seq.sv",
    "build/eco/src/rtl/vfa_fold_mux.sv",
    "build/eco/src/rtl/vfa_top.sv"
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
      "build/eco/src/tb/vfa_tb_pkg.sv",
      "build/eco/src/tb/vfa_tb.sv"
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
      "+test=ctrl_write",
      "+test=idle"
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
