{
  "top": "pnc_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/synchronizer.sv",
    "rtl/lane/bank_array.sv",
    "rtl/lane/butterfly.sv",
    "rtl/lane/cordic.sv",
    "rtl/lane/derotator.sv",
    "rtl/lane/fft_sequencer.sv",
    "rtl/lane/ici_canceller.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/lane_load.sv",
    "rtl/lane/lane_unload.sv",
    "rtl/lane/phase_estimator.sv",
    "rtl/lane/phase_interpolator.sv",
    "rtl/lane/pilot_correlator.sv",
    "rtl/lane/pnc_lane.sv",
    "rtl/lane/radix3_core.sv",
    "rtl/lane/twiddle_store.sv"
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
      "rtl/top/egress_reader.sv",
      "rtl/top/ingress_distributor.sv",
      "rtl/top/pilot_generator.sv",
      "rtl/top/pnc_top.sv",
      "rtl/top/register_bridge.sv",
      "rtl/top/register_file.sv",
      "rtl/top/reorder_buffer.sv",
      "rtl/top/reorder_writer.sv",
      "rtl/top/skid_buffer.sv",
      "rtl/top/symbol_scheduler.sv",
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
      "+test=workload",
      "+test=late_early",
      "+test=sizes",
      "+test=growth",
      "+test=malformed",
      "+test=backpressure +seed=1 +short_stalls=slots,four_writers",
      "+test=backpressure +case=growth +seed=2",
      "+test=backpressure +case=workload +seed=3 +stalls=30",
      "+test=backpressure +case=slots +seed=4 +stalls=10",
      "+test=registers",
      "+test=resets",
      "+test=levels"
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
