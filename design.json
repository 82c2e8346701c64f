{
  "top": "pnc_top",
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
    "rtl/lane/twiddle_store.sv",
    "rtl/top/egress_reader.sv",
    "rtl/top/ingress_distributor.sv",
    "rtl/top/pilot_generator.sv",
    "rtl/top/pnc_top.sv",
    "rtl/top/register_bridge.sv",
    "rtl/top/register_file.sv",
    "rtl/top/reorder_buffer.sv",
    "rtl/top/reorder_writer.sv",
    "rtl/top/skid_buffer.sv",
    "rtl/top/symbol_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pnc_tb",
    "files": [
      "tb/pnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "pnc_lane",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnc/config.mk",
    "sdc": [
      "constraints/pnc_func.sdc",
      "constraints/pnc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Efficient Implementation of the Sign LMS Algorithm Using Block Floating Point Format"
    ]
  }
}
