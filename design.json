{
  "top": "arosa_ppe",
  "files": [
    "rtl/arosa_ppe.sv",
    "rtl/ppe_apodizer.sv",
    "rtl/ppe_back_end.sv",
    "rtl/ppe_butterfly.sv",
    "rtl/ppe_cfg_cdc.sv",
    "rtl/ppe_cfg_chain.sv",
    "rtl/ppe_clock_gate.sv",
    "rtl/ppe_crossbar.sv",
    "rtl/ppe_divider.sv",
    "rtl/ppe_fft_booth.sv",
    "rtl/ppe_fft_core.sv",
    "rtl/ppe_fft_multiplier.sv",
    "rtl/ppe_fft_sequencer.sv",
    "rtl/ppe_interp_multiplier.sv",
    "rtl/ppe_interpolator.sv",
    "rtl/ppe_log2.sv",
    "rtl/ppe_peak_detector.sv",
    "rtl/ppe_peak_list.sv",
    "rtl/ppe_peak_port.sv",
    "rtl/ppe_regfile.sv",
    "rtl/ppe_reset_sync.sv",
    "rtl/ppe_spectral.sv",
    "rtl/ppe_spectral_product.sv",
    "rtl/ppe_spectral_step.sv",
    "rtl/ppe_sram_256x128.sv",
    "rtl/ppe_sram_256x64.sv",
    "rtl/ppe_stream_port.sv",
    "rtl/ppe_sync.sv",
    "rtl/ppe_tables.sv",
    "rtl/ppe_tag_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.78125,
      "target_ns": 0.78125
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arosa_ppe_tb",
    "files": [
      "tb/arosa_ppe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=noise +cfg_ns=1.1",
      "+test=threshold +cfg_ns=1.1",
      "+test=backpressure +seed=1 +cfg_ns=1.1",
      "+test=backpressure +seed=2 +cfg_ns=1.1",
      "+test=overflow +cfg_ns=1.1",
      "+test=registers",
      "+test=restart +cfg_ns=1.1",
      "+test=resets +seed=1 +cfg_ns=1.1",
      "+test=resets +seed=2 +cfg_ns=1.1",
      "+test=resets +seed=3 +cfg_ns=1.1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/arosa_ppe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/arosa_ppe_func.sdc"
    ]
  },
  "goal": {
    "figure": "subband_overrun_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
