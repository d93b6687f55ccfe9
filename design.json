{
  "top": "kennet_dbe",
  "files": [
    "rtl/dbe_halfband_coefficients.sv",
    "rtl/dbe_bridge.sv",
    "rtl/dbe_cancel.sv",
    "rtl/dbe_capture.sv",
    "rtl/dbe_cic.sv",
    "rtl/dbe_clock_gate.sv",
    "rtl/dbe_clock_mux.sv",
    "rtl/dbe_compressor_tree.sv",
    "rtl/dbe_crc.sv",
    "rtl/dbe_gain_multiplier.sv",
    "rtl/dbe_halfband.sv",
    "rtl/dbe_linearize.sv",
    "rtl/dbe_lms.sv",
    "rtl/dbe_out_fifo.sv",
    "rtl/dbe_regs.sv",
    "rtl/dbe_reset_sync.sv",
    "rtl/dbe_sram_256x32.sv",
    "rtl/dbe_sync.sv",
    "rtl/dbe_update_loop.sv",
    "rtl/kennet_dbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mod",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_out",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_aon",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kennet_dbe_tb",
    "files": [
      "rtl/dbe_halfband_coefficients.sv",
      "model/dbe_reference.sv",
      "tb/dbe_bench_pkg.sv",
      "tb/dbe_bench_pins.sv",
      "tb/kennet_dbe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=update",
      "+test=standby",
      "+test=reset_alone",
      "+test=reset_together",
      "+test=reset_transfer",
      "+test=output",
      "+test=monitor +aon=fast",
      "+test=monitor +aon=slow",
      "+test=latency",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbe_reference.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kennet_dbe.func.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}