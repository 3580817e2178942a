{
  "top": "midge_pdec",
  "files": [
    "build/midge_pdec_final_1ghz/src/rtl/pdec_sync.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_reset_sync.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_clock_gate.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_sram_64x64.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_sram_128x64.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_sram_256x32.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_passthru.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_pe.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_pe_array.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_llr_store.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_psum.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_sorter.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_parity.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_seq.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_engine.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_in_buf.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_traceback.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_out.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_counter.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_apb_core.v",
    "build/midge_pdec_final_1ghz/src/rtl/pdec_apb.v",
    "build/midge_pdec_final_1ghz/src/rtl/midge_pdec.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/midge_pdec_final_1ghz/src/tb/*.sv"
    ],
    "inc": [
      "build/midge_pdec_final_1ghz/src/tb"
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
      "+test=passthru",
      "+test=early",
      "+test=early_control"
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
    "documents": [
      "Polar Code Decoder Hardware Design for 5G Implemented on FPGA/ASIC"
    ]
  }
}
