{
  "top": "clid",
  "files": [
    "rtl/clid_icg.sv",
    "rtl/clid_sync.sv",
    "rtl/clid_rst_sync.sv",
    "rtl/clid_sram_sp.sv",
    "rtl/clid_sram_2p.sv",
    "rtl/clid_quant.sv",
    "rtl/clid_cov.sv",
    "rtl/clid_detect.sv",
    "rtl/clid_link.sv",
    "rtl/clid_llr.sv",
    "rtl/clid_cdc.sv",
    "rtl/clid_regs.sv",
    "rtl/clid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "clid_tb",
    "files": [
      "tb/clid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=resets",
      "+test=crossings",
      "+test=config",
      "+test=stalls",
      "+test=noLLR",
      "+test=gaps",
      "+test=relearn",
      "+test=harqsync",
      "+test=framing",
      "+test=detector"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/clid_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/clid_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mrev_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
