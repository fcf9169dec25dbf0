{
  "top": "nylon_dwc",
  "files": [
    "rtl/dwc_clock_gate.sv",
    "rtl/dwc_sram_256x128.sv",
    "rtl/dwc_part_input.sv",
    "rtl/dwc_row_decoder.sv",
    "rtl/dwc_bank_ring.sv",
    "rtl/dwc_gather.sv",
    "rtl/dwc_mask_loop.sv",
    "rtl/dwc_requant.sv",
    "rtl/dwc_lane.sv",
    "rtl/dwc_result_fifo.sv",
    "rtl/dwc_part.sv",
    "rtl/dwc_sync.sv",
    "rtl/dwc_reset_sync.sv",
    "rtl/dwc_regfile_128x64.sv",
    "rtl/dwc_coef_store.sv",
    "rtl/dwc_parser.sv",
    "rtl/dwc_skew_buffer.sv",
    "rtl/dwc_token_fifo.sv",
    "rtl/dwc_encoder.sv",
    "rtl/dwc_core_ctrl.sv",
    "rtl/dwc_ahb_slave.sv",
    "rtl/nylon_dwc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "clk_ahb",
      "period_ns": 3.367,
      "target_ns": 3.367
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nylon_dwc_tb",
    "files": [
      "tb/nylon_dwc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sparse",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=coeff",
      "+test=groups",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=ahb",
      "+test=malformed",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dwc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "dwc_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nylon_dwc/config.mk",
    "sdc": [
      "constraints/nylon_dwc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sparse_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}