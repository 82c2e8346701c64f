rtl/common/clock_gate.sv
rtl/common/reset_synchronizer.sv
rtl/common/sram_256x128.sv
rtl/common/sram_256x32.sv
rtl/common/sram_256x64.sv
rtl/common/synchronizer.sv
rtl/lane/bank_array.sv
rtl/lane/butterfly.sv
rtl/lane/cordic.sv
rtl/lane/derotator.sv
rtl/lane/fft_sequencer.sv
rtl/lane/ici_canceller.sv
rtl/lane/lane_control.sv
rtl/lane/lane_load.sv
rtl/lane/lane_unload.sv
rtl/lane/phase_estimator.sv
rtl/lane/phase_interpolator.sv
rtl/lane/pilot_correlator.sv
rtl/lane/pnc_lane.sv
rtl/lane/radix3_core.sv
rtl/lane/twiddle_store.sv
rtl/top/egress_reader.sv
rtl/top/ingress_distributor.sv
rtl/top/pilot_generator.sv
rtl/top/pnc_top.sv
rtl/top/register_bridge.sv
rtl/top/register_file.sv
rtl/top/reorder_buffer.sv
rtl/top/reorder_writer.sv
rtl/top/skid_buffer.sv
rtl/top/symbol_scheduler.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/fakeram7_256x32.sv
tests/models/fakeram_256x128.sv
tests/models/fakeram_256x64.sv
tb/pnc_tb.sv
tests/checkers/sram_read_checker.sv
