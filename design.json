{
  "top": "gurla_rfi",
  "files": [
    "rtl/gurla_rfi.sv",
    "rtl/rfi_accumulator.sv",
    "rtl/rfi_canceller.sv",
    "rtl/rfi_capture.sv",
    "rtl/rfi_clock_gate.sv",
    "rtl/rfi_delay_line.sv",
    "rtl/rfi_detector.sv",
    "rtl/rfi_divider.sv",
    "rtl/rfi_event.sv",
    "rtl/rfi_fit.sv",
    "rtl/rfi_fit_generator.sv",
    "rtl/rfi_fit_project.sv",
    "rtl/rfi_fit_rotate.sv",
    "rtl/rfi_fit_vector.sv",
    "rtl/rfi_input.sv",
    "rtl/rfi_multiplier.sv",
    "rtl/rfi_reset_sync.sv",
    "rtl/rfi_reset_sync_pair.sv",
    "rtl/rfi_ring.sv",
    "rtl/rfi_ring_node.sv",
    "rtl/rfi_ring_sample.sv",
    "rtl/rfi_sram_256x32.sv",
    "rtl/rfi_sram_512x32.sv",
    "rtl/rfi_sync.sv",
    "rtl/rfi_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gurla_rfi_tb",
    "files": [
      "tb/gurla_rfi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=3",
      "+test=reset_sweep +seed=5",
      "+test=leading_edge",
      "+test=saturated",
      "+test=reload",
      "+test=spacing",
      "+test=backpressure +seed=2",
      "+test=ring_framing +seed=4",
      "+test=wrap",
      "+test=burst",
      "+test=template_reset +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gurla_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
