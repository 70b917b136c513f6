{
  "top": "pwc",
  "files": [
    "rtl/pwc_sync.sv",
    "rtl/pwc_rst_sync.sv",
    "rtl/pwc_clk_mux.sv",
    "rtl/pwc_icg.sv",
    "rtl/pwc_sram_sp256x64.sv",
    "rtl/pwc_sram_1r1w128x64.sv",
    "rtl/pwc_norm.sv",
    "rtl/pwc_select.sv",
    "rtl/pwc_intake.sv",
    "rtl/pwc_isqrt.sv",
    "rtl/pwc_lane.sv",
    "rtl/pwc_pivot.sv",
    "rtl/pwc_seq.sv",
    "rtl/pwc_outfifo.sv",
    "rtl/pwc_cdc.sv",
    "rtl/pwc_regs.sv",
    "rtl/pwc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "pwc_tb",
    "files": [
      "tb/pwc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=counts",
      "+test=extremes",
      "+test=regs",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=framing",
      "+test=backpressure",
      "+test=config",
      "+test=both_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pwc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_prg",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ASIP Design for Multiuser MIMO Broadcast Precoding"
    ]
  }
}
