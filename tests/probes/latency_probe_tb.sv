// Allocation latency probe

module latency_probe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int M = 768;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [63:0] out_data;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  pnc_top dut (.*);

  always #0.4705 clk = ~clk;
  always #5.0 reg_clk = ~reg_clk;

  // Transfer edges
  // The edge count is read before the design's registers update, so a
  // transfer is seen at the edge that takes it.
  longint edge_count = 0;
  longint last_in_edge [$];
  longint first_out_edge [$];
  int out_beats = 0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (in_valid && in_ready && in_data[49]) last_in_edge.push_back(edge_count);
    if (out_valid && out_ready) begin
      out_beats = out_beats + 1;
      if (out_data[48]) first_out_edge.push_back(edge_count);
    end
  end

  // Send one allocation of M beats with random samples
  task automatic send(input int slot, input int groups, input int gsize, input bit eos);
    for (int beat = 0; beat < M; beat++) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      word[63:48] = '0;
      if (beat == 0) begin
        word[48] = 1'b1;
        word[52:51] = 2'd3;
        word[54:53] = 2'(slot);
        word[61:60] = 2'(groups);
        word[62] = gsize[0];
      end
      if (beat == M - 1) begin
        word[49] = 1'b1;
        word[50] = eos;
      end
      in_data <= word;
      in_valid <= 1'b1;
      @(posedge clk);
      while (!in_ready) @(posedge clk);
      #0.01;
    end
    in_valid <= 1'b0;
  endtask

  // Traffic patterns
  // alone: one allocation. next_lane: slots 0 and 1 of one symbol, lanes 0
  // and 1. same_lane: two one-allocation symbols, both on lane 0. four: four
  // one-allocation symbols on lane 0.
  string patterns [4] = '{"alone", "next_lane", "same_lane", "four"};
  int counts [4] = '{1, 2, 2, 4};

  initial begin
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (in_ready);
    @(posedge clk);
    #0.01;

    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int groups = 0; groups < 3; groups++) begin
        for (int gsize = 0; gsize < 2; gsize++) begin
          string line;
          last_in_edge.delete();
          first_out_edge.delete();
          out_beats = 0;

          // Send the pattern and wait for all of its egress
          if (pattern == 1) begin
            send(0, groups, gsize, 1'b0);
            send(1, groups, gsize, 1'b1);
          end else begin
            for (int index = 0; index < counts[pattern]; index++) send(0, groups, gsize, 1'b1);
          end
          wait (out_beats == M * counts[pattern]);

          // Report each allocation's count, in arrival order
          line = $sformatf("latency: %-9s G=%0d S=%0d", patterns[pattern], 2 << groups, 2 << gsize);
          for (int index = 0; index < counts[pattern]; index++) begin
            line = {line, $sformatf(" %0d", first_out_edge[index] - last_in_edge[index])};
          end
          $display("%s", line);
          repeat (100) @(posedge clk);
          #0.01;
        end
      end
    end
    $finish;
  end
endmodule
