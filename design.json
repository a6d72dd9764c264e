{
  "top": "mdet",
  "files": [
    "rtl/mdet_clock_gate.sv",
    "rtl/mdet_sync.sv",
    "rtl/mdet_reset_sync.sv",
    "rtl/mdet_reset_pipeline.sv",
    "rtl/mdet_buffer_256x128.sv",
    "rtl/mdet_buffer_256x64.sv",
    "rtl/mdet_buffer_256x32.sv",
    "rtl/mdet_regfile.sv",
    "rtl/mdet_config_sync.sv",
    "rtl/mdet_pass_control.sv",
    "rtl/mdet_input_port.sv",
    "rtl/mdet_apriori_port.sv",
    "rtl/mdet_reorder_in.sv",
    "rtl/mdet_soft_mapper.sv",
    "rtl/mdet_cancellation.sv",
    "rtl/mdet_reciprocal.sv",
    "rtl/mdet_scaling.sv",
    "rtl/mdet_demapper.sv",
    "rtl/mdet_lane.sv",
    "rtl/mdet_layer_exchange.sv",
    "rtl/mdet_detector.sv",
    "rtl/mdet_reorder_out.sv",
    "rtl/mdet_llr_port.sv",
    "rtl/mdet.sv"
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
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "mdet_tb",
    "files": [
      "model/mdet_model_pkg.sv",
      "tb/mdet_tb_pkg.sv",
      "tb/mdet_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config_sweep +seed=1",
      "+test=config_sweep +seed=2",
      "+test=llr_backpressure +seed=1",
      "+test=llr_backpressure +seed=2 +input_gap=0",
      "+test=apriori_early +seed=3",
      "+test=apriori_ahead",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=reset_access",
      "+test=unexpected_beats"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdet_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
