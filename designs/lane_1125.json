{
  "top": "pnc_lane",
  "files": [
    "build/metal/rtl/common/clock_gate.sv",
    "build/metal/rtl/common/reset_synchronizer.sv",
    "build/metal/rtl/common/sram_256x128.sv",
    "build/metal/rtl/common/sram_256x32.sv",
    "build/metal/rtl/common/sram_256x64.sv",
    "build/metal/rtl/common/synchronizer.sv",
    "build/metal/rtl/lane/bank_array.sv",
    "build/metal/rtl/lane/butterfly.sv",
    "build/metal/rtl/lane/cordic.sv",
    "build/metal/rtl/lane/derotator.sv",
    "build/metal/rtl/lane/fft_sequencer.sv",
    "build/metal/rtl/lane/ici_canceller.sv",
    "build/metal/rtl/lane/lane_control.sv",
    "build/metal/rtl/lane/lane_load.sv",
    "build/metal/rtl/lane/lane_unload.sv",
    "build/metal/rtl/lane/phase_estimator.sv",
    "build/metal/rtl/lane/phase_interpolator.sv",
    "build/metal/rtl/lane/pilot_correlator.sv",
    "build/metal/rtl/lane/pnc_lane.sv",
    "build/metal/rtl/lane/radix3_core.sv",
    "build/metal/rtl/lane/twiddle_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pnc_tb",
    "files": [
      "build/metal/rtl/top/egress_reader.sv",
      "build/metal/rtl/top/ingress_distributor.sv",
      "build/metal/rtl/top/pilot_generator.sv",
      "build/metal/rtl/top/pnc_top.sv",
      "build/metal/rtl/top/register_bridge.sv",
      "build/metal/rtl/top/register_file.sv",
      "build/metal/rtl/top/reorder_buffer.sv",
      "build/metal/rtl/top/reorder_writer.sv",
      "build/metal/rtl/top/skid_buffer.sv",
      "build/metal/rtl/top/symbol_scheduler.sv",
      "tests/models/fakeram_256x128.sv",
      "tb/pnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +cases=tests/cases/metal/",
      "+test=late_early +cases=tests/cases/metal/",
      "+test=sizes +cases=tests/cases/metal/",
      "+test=growth +cases=tests/cases/metal/",
      "+test=malformed +cases=tests/cases/metal/",
      "+test=backpressure +seed=1 +short_stalls=slots,four_writers,small_taps +cases=tests/cases/metal/",
      "+test=backpressure +case=growth +seed=2 +cases=tests/cases/metal/",
      "+test=backpressure +case=workload +seed=3 +stalls=30 +cases=tests/cases/metal/",
      "+test=backpressure +case=slots +seed=4 +stalls=10 +cases=tests/cases/metal/",
      "+test=registers +cases=tests/cases/metal/",
      "+test=resets +cases=tests/cases/metal/",
      "+test=levels +cases=tests/cases/metal/"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pnc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane_1125_func.sdc",
      "constraints/lane_1125_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Efficient Implementation of the Sign LMS Algorithm Using Block Floating Point Format"
    ]
  }
}
