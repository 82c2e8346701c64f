// Reset harness for netlists

`timescale 1ns/100fs

module reset_tb;

  localparam realtime ClockHalfPeriod = 0.4705ns;
  localparam realtime RegisterHalfPeriod = 5ns;
  localparam realtime RegisterPhase = 3.3ns;
  localparam int ResetCycles = 200;
  localparam int FillLimit = 4000;
  localparam int ReadyCycles = 64;
  localparam int AccessLimit = 64;
  localparam int ReportedErrors = 10;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic out_ready = 1'b0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire in_ready;
  wire out_valid;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire csr_fill_done;

  // Run clk at 1.0625 GHz and reg_clk at 100 MHz, out of phase
  always #(ClockHalfPeriod) clk = ~clk;
  initial begin
    #(RegisterPhase);
    forever #(RegisterHalfPeriod) reg_clk = ~reg_clk;
  end

  // Hold scan_en low, and out_ready too, so that a valid flag left without reset stays unknown
`ifdef RESET_TOP
  assign csr_fill_done = 1'b0;
  pnc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata)
  );
  wire [1:0] clock_controls = {in_ready, out_valid};
  wire [32:0] register_controls = {csr_ack, csr_rdata};
`else
  assign csr_ack = 1'b0;
  assign csr_rdata = '0;
  pnc_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(),
    .in_valid(in_valid),
    .in_pilot(1'b0),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(),
    .csr_ici(32'd0),
    .csr_fill_done(csr_fill_done)
  );
  wire [2:0] clock_controls = {in_ready, out_valid, csr_fill_done};
  wire [32:0] register_controls = '0;
`endif

  int errors = 0;
  int clock_cycle = 0;
  bit register_released = 1'b0;
  bit clock_released = 1'b0;
  int clock_known = -1;

  // Count clk cycles and note when the clk side's outputs become known
  always @(negedge clk) begin
    clock_cycle <= clock_cycle + 1;
    if (clock_known < 0 && !$isunknown(clock_controls)) begin
      clock_known <= clock_cycle;
    end
    if ((clock_known >= 0 || clock_released) && $isunknown(clock_controls)) begin
      fault($sformatf("clk side outputs unknown at clk cycle %0d: %b, in_ready first", clock_cycle, clock_controls));
    end
  end

  // Check the register port on every reg_clk cycle after its reset
  always @(negedge reg_clk) begin
    if (register_released && $isunknown(register_controls)) begin
      fault($sformatf("register port outputs unknown at clk cycle %0d: %b, csr_ack first", clock_cycle, register_controls));
    end
  end

  task automatic fault(input string message);
    errors++;
    if (errors <= ReportedErrors) begin
      $error("reset_tb: %s", message);
    end
  endtask

  task automatic conclude();
    if (errors == 0) begin
      $display("reset_tb: PASS");
    end else begin
      $display("reset_tb: FAIL, %0d faults", errors);
    end
    $finish;
  endtask

  initial begin
    int ready_cycle;
    logic [31:0] status;

    // Assert both resets from the start, with the clocks running
    $display("reset_tb: both resets asserted for %0d clk cycles", ResetCycles);
    repeat (ResetCycles) @(negedge clk);
    if (clock_known < 0) begin
      fault("the clk side's outputs are still unknown at the end of the reset");
    end else begin
      $display("reset_tb: figure known_cycle %0d", clock_known);
    end
    if ($isunknown(register_controls) || register_controls != '0) begin
      fault($sformatf("csr_ack and csr_rdata are %b in reset, not 0", register_controls));
    end
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      fault($sformatf("in_ready is %b and out_valid %b in reset", in_ready, out_valid));
    end

    // Release reg_rst_n, then rst_n
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    register_released = 1'b1;
    @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    clock_released = 1'b1;
    $display("reset_tb: resets released at clk cycle %0d", clock_cycle);

    // Wait for the twiddle fill
    ready_cycle = clock_cycle;
    while (in_ready !== 1'b1 && clock_cycle - ready_cycle < FillLimit) begin
      @(negedge clk);
    end
    if (in_ready !== 1'b1) begin
      fault($sformatf("in_ready is %b %0d clk cycles after the reset", in_ready, FillLimit));
      conclude();
    end
    $display("reset_tb: figure ready_cycles %0d", clock_cycle - ready_cycle);
`ifndef RESET_TOP
    if (csr_fill_done !== 1'b1) begin
      fault($sformatf("csr_fill_done is %b when in_ready rises", csr_fill_done));
    end
`endif

    // Hold in_ready without traffic
    repeat (ReadyCycles) begin
      @(negedge clk);
      if (in_ready !== 1'b1 || out_valid !== 1'b0) begin
        fault($sformatf("in_ready is %b and out_valid %b without traffic", in_ready, out_valid));
      end
    end

`ifdef RESET_TOP
    // Read STATUS once
    @(negedge reg_clk);
    csr_addr = 16'h0004;
    csr_req = 1'b1;
    repeat (AccessLimit) begin
      @(negedge reg_clk);
      if (csr_ack === 1'b1) begin
        break;
      end
    end
    status = csr_rdata;
    if (csr_ack !== 1'b1) begin
      fault($sformatf("csr_ack is %b %0d reg_clk cycles after a read of STATUS", csr_ack, AccessLimit));
    end else if (status[0] !== 1'b1) begin
      fault($sformatf("STATUS reads %h, without FILL_DONE, after in_ready rose", status));
    end
    csr_req = 1'b0;
    repeat (AccessLimit) begin
      @(negedge reg_clk);
      if (csr_ack === 1'b0) begin
        break;
      end
    end
    if (csr_ack !== 1'b0) begin
      fault("csr_ack stays high after the request falls");
    end
    $display("reset_tb: figure status 0x%08h", status);
`endif

    conclude();
  end

endmodule
