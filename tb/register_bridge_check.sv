// Register bridge read crossing check

module register_bridge_check (
  input logic        reg_clk,
  input logic        complete,
  input logic [31:0] read_hold
);
  timeunit 1ns;
  timeprecision 1ps;

  realtime change_time = -1.0e6;
  realtime capture_time = -1.0e6;

  // Tell the bench that the check is present
  initial begin
    pnc_tb.bridge_check_bound = 1'b1;
  end

  // Record each change of the held read data
  // A change in the same time step as a capture is reported as a margin of 0,
  // because the simulator may order it after the capture.
  always @(read_hold) begin
    change_time = $realtime;
    if (change_time == capture_time) begin
      pnc_tb.check_bridge_capture(0.0);
    end
  end

  // Report the margin at every capture
  always @(posedge reg_clk) begin
    if (complete) begin
      capture_time = $realtime;
      pnc_tb.check_bridge_capture(capture_time - change_time);
    end
  end

endmodule

// Bind into the RTL bridge only
// The sign-off bench may not reach inside dut, so design.json leaves this file
// out and only tb/run_bench.sh compiles it. A netlist has no register_bridge
// module, so the bind then adds nothing and the resets run says so.
bind register_bridge register_bridge_check u_read_check (
  .reg_clk   (reg_clk),
  .complete  (complete),
  .read_hold (read_hold)
);
