// Scan shift harness

`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int Chains = 20;
`else
  localparam int Chains = 4;
`endif
  localparam int MaxCycles = 65536;
  localparam time HalfPeriod = 5ns;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;
  logic [Chains-1:0] pattern [MaxCycles];

  // Run both clocks at 100 MHz, in phase
  always #(HalfPeriod) clk = ~clk;
  always #(HalfPeriod) reg_clk = ~reg_clk;

  // Hold scan_en high and every functional input low
`ifdef SCAN_TOP
  pnc_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_data(64'd0),
    .in_ready(),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(16'd0),
    .csr_wdata(32'd0),
    .csr_ack(),
    .csr_rdata()
  );
`else
  pnc_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_pilot(1'b0),
    .in_data(64'd0),
    .in_ready(),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .csr_ici(32'd0),
    .csr_fill_done()
  );
`endif

  // Shift the pattern in and record scan_out, one line a cycle
  // scan_out is sampled at the falling edge, before scan_in changes, so line k holds
  // what the rising edge k - 1 shifted out.
  initial begin
    int cycles;
    string pattern_file;
    string output_file;
    int output_handle;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("output=%s", output_file)) begin
      $fatal(1, "scan_tb: +cycles, +pattern and +output are required");
    end
    if (cycles > MaxCycles) begin
      $fatal(1, "scan_tb: %0d cycles, at most %0d", cycles, MaxCycles);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    output_handle = $fopen(output_file, "w");
    if (output_handle == 0) begin
      $fatal(1, "scan_tb: cannot write %s", output_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(output_handle, "%h", scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    $fdisplay(output_handle, "%h", scan_out);
    $fclose(output_handle);
    $display("scan_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
