{
  "top": "pnc_lane",
  "files": [
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/common/reset_synchronizer.sv",
    "build/eco/rtl/common/sram_256x128.sv",
    "build/eco/rtl/common/sram_256x32.sv",
    "build/eco/rtl/common/sram_256x64.sv",
    "build/eco/rtl/common/synchronizer.sv",
    "build/eco/rtl/lane/bank_array.sv",
    "build/eco/rtl/lane/butterfly.sv",
    "build/eco/rtl/lane/cordic.sv",
    "build/eco/rtl/lane/derotator.sv",
    "build/eco/rtl/lane/fft_sequencer.sv",
    "build/eco/rtl/lane/ici_canceller.sv",
    "build/eco/rtl/lane/lane_control.sv",
    "build/eco/rtl/lane/lane_load.sv",
    "build/eco/rtl/lane/lane_unload.sv",
    "build/eco/rtl/lane/phase_estimator.sv",
    "build/eco/rtl/lane/phase_interpolator.sv",
    "build/eco/rtl/lane/pilot_correlator.sv",
    "build/eco/rtl/lane/pnc_lane.sv",
    "build/eco/rtl/lane/radix3_core.sv",
    "build/eco/rtl/lane/twiddle_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "build/eco/rtl/top/egress_reader.sv",
      "build/eco/rtl/top/ingress_distributor.sv",
      "build/eco/rtl/top/pilot_generator.sv",
      "build/eco/rtl/top/pnc_top.sv",
      "build/eco/rtl/top/register_bridge.sv",
      "build/eco/rtl/top/register_file.sv",
      "build/eco/rtl/top/reorder_buffer.sv",
      "build/eco/rtl/top/reorder_writer.sv",
      "build/eco/rtl/top/skid_buffer.sv",
      "build/eco/rtl/top/symbol_scheduler.sv",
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
      "+test=workload +cases=tests/cases/eco/",
      "+test=late_early +cases=tests/cases/eco/",
      "+test=sizes +cases=tests/cases/eco/",
      "+test=growth +cases=tests/cases/eco/",
      "+test=malformed +cases=tests/cases/eco/",
      "+test=backpressure +seed=1 +short_stalls=slots,four_writers +cases=tests/cases/eco/",
      "+test=backpressure +case=growth +seed=2 +cases=tests/cases/eco/",
      "+test=backpressure +case=workload +seed=3 +stalls=30 +cases=tests/cases/eco/",
      "+test=backpressure +case=slots +seed=4 +stalls=10 +cases=tests/cases/eco/",
      "+test=registers +cases=tests/cases/eco/",
      "+test=resets +cases=tests/cases/eco/",
      "+test=levels +cases=tests/cases/eco/"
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
      "constraints/lane_func.sdc",
      "constraints/lane_shift.sdc"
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
