{
  "top": "midge_pdec",
  "files": [
    "rtl/pdec_sync.v",
    "rtl/pdec_reset_sync.v",
    "rtl/pdec_clock_gate.v",
    "rtl/pdec_sram_64x64.v",
    "rtl/pdec_sram_128x64.v",
    "rtl/pdec_sram_256x32.v",
    "rtl/pdec_passthru.v",
    "rtl/pdec_pe.v",
    "rtl/pdec_pe_array.v",
    "rtl/pdec_llr_store.v",
    "rtl/pdec_psum.v",
    "rtl/pdec_sorter.v",
    "rtl/pdec_seq.v",
    "rtl/pdec_engine.v",
    "rtl/pdec_in_buf.v",
    "rtl/pdec_traceback.v",
    "rtl/pdec_out.v",
    "rtl/pdec_counter.v",
    "rtl/pdec_apb_core.v",
    "rtl/pdec_apb.v",
    "rtl/midge_pdec.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "midge_pdec_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=mix",
      "+test=reorder",
      "+test=distinct",
      "+test=header_errors",
      "+test=resets",
      "+test=backpressure",
      "+test=apb",
      "+test=passthru"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pdec_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/midge_pdec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": ["Polar Code Decoder Hardware Design for 5G Implemented on FPGA/ASIC"]
  }
}
