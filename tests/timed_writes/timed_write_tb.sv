// Timed register write testbench

module timed_write_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Bench limits
  localparam int MAX_BEATS = 65536;
  localparam int MAX_ACCESSES = 256;
  localparam int FILL_TIMEOUT = 5000;
  localparam int CSR_TIMEOUT = 300;
  localparam longint EGRESS_TIMEOUT = 40000;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int EXTRA_WAIT = 400;
  localparam int ERROR_LIMIT = 10;

  // Input drive delay
  // The simulator resumes waiting processes ahead of the clocked blocks of the design,
  // so the bench samples at an edge and changes inputs a little after it.
  localparam real DRIVE_DELAY = 0.01;

  // Register clock, asynchronous to clk
  localparam real REG_HALF_PERIOD = 5.0;

  // Idle reg_clk cycles before every request
  // A request that follows the last one closely can wait for the returning
  // acknowledge to clear, which lengthens it by a cycle, so every request is
  // spaced to keep the latency that the header times are predicted from.
  localparam int REQUEST_SPACING = 4;

  // Register map and beat fields
  localparam logic [15:0] ADDR_PILOT_SEED0 = 16'h0010;
  localparam logic [15:0] ADDR_ICI_COEF = 16'h0020;
  localparam logic [31:0] SEED_RESET = 32'h0000_0001;
  localparam int BIT_FIRST = 48;
  localparam int BIT_EOS = 50;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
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

  pnc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string case_name = "ici_header";
  string cases_folder = "tests/cases/metal/";
  real clk_period = 0.941;
  real reg_phase = 3.217;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    #(reg_phase);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_HALF_PERIOD);
    end
  end

  // Errors and verdict
  int error_count = 0;
  bit failed = 1'b0;
  longint clk_edges = 0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  task automatic error(input string message);
    error_count++;
    $display("ERROR at %.3f ns, clk cycle %0d: %s", $realtime, clk_edges, message);
    if (error_count >= ERROR_LIMIT) begin
      fail($sformatf("%0d errors, run stopped", error_count));
    end
  endtask

  // Clock edges and the last rise of each clock
  realtime last_clk_rise = 0.0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    last_clk_rise = $realtime;
    if (clk_edges > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog, run still going after %0d clk cycles", WATCHDOG_CYCLES));
    end
  end

  // Time of the last csr_ack rise, the completion of a request
  realtime ack_rise_time = 0.0;
  int ack_rises = 0;

  always @(posedge csr_ack) begin
    ack_rise_time = $realtime;
    ack_rises++;
  end

  // Vectors of the case
  logic [63:0] in_beats [0:MAX_BEATS];
  logic [63:0] out_beats [0:MAX_BEATS];
  logic [31:0] cfg_words [0:2 * MAX_ACCESSES];
  logic [31:0] csr_words [0:2 * MAX_ACCESSES];
  logic [31:0] timed_words [0:4 * MAX_ACCESSES];
  int in_count = 0;
  int out_count = 0;
  int cfg_count = 0;
  int csr_count = 0;
  int timed_count = 0;

  // Check the count at the head of a vector file
  // The count word is preset to all ones, which no file holds, so a missing
  // or empty file is seen even though the simulator only warns about it.
  task automatic check_count(input string path, input logic [63:0] first, input logic [63:0] preset, input int limit,
                             output int count);
    count = 0;
    if (first == preset) begin
      fail($sformatf("vector file %s missing or empty (runs start from the project root)", path));
    end else if (first > 64'(limit)) begin
      fail($sformatf("vector file %s holds more than %0d entries", path, limit));
    end else begin
      count = int'(first);
    end
  endtask

  task automatic load_case();
    string base;
    base = {cases_folder, case_name};
    in_beats[0] = '1;
    out_beats[0] = '1;
    cfg_words[0] = '1;
    csr_words[0] = '1;
    timed_words[0] = '1;
    $readmemh({base, ".in.hex"}, in_beats);
    $readmemh({base, ".out.hex"}, out_beats);
    $readmemh({base, ".cfg.hex"}, cfg_words);
    $readmemh({base, ".csr.hex"}, csr_words);
    $readmemh({base, ".writes.hex"}, timed_words);
    check_count({base, ".in.hex"}, in_beats[0], '1, MAX_BEATS, in_count);
    check_count({base, ".out.hex"}, out_beats[0], '1, MAX_BEATS, out_count);
    check_count({base, ".cfg.hex"}, 64'(cfg_words[0]), 64'(32'hFFFF_FFFF), MAX_ACCESSES, cfg_count);
    check_count({base, ".csr.hex"}, 64'(csr_words[0]), 64'(32'hFFFF_FFFF), MAX_ACCESSES, csr_count);
    check_count({base, ".writes.hex"}, 64'(timed_words[0]), 64'(32'hFFFF_FFFF), MAX_ACCESSES, timed_count);
    if (timed_count == 0) begin
      fail($sformatf("case %s has no timed writes", case_name));
    end
    $display("case %s: %0d ingress beats, %0d egress beats, %0d register writes before traffic, %0d timed writes",
             case_name, in_count, out_count, cfg_count, timed_count);
  endtask

  function automatic int timed_beat(input int entry);
    return int'(timed_words[4 * entry + 1]);
  endfunction

  function automatic int timed_offset(input int entry);
    return int'($signed(timed_words[4 * entry + 2]));
  endfunction

  // Register port master
  // The request is raised a drive delay after a reg_clk edge, so its latency is
  // counted in reg_clk edges from that edge to the edge at which csr_ack rises.
  int ack_edges = 0;
  int requests = 0;
  realtime request_edge = 0.0;

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output int latency);
    int waited;
    int rises;
    bit acknowledged;
    realtime start_edge;
    repeat (REQUEST_SPACING) @(posedge reg_clk);
    start_edge = $realtime;
    request_edge = start_edge;
    rises = ack_rises;
    requests++;
    #(DRIVE_DELAY);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = write_data;

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      acknowledged = csr_ack;
      read_data = csr_rdata;
      #(DRIVE_DELAY);
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("register %s of 0x%04h not acknowledged in %0d reg_clk cycles",
                       write ? "write" : "read", address, CSR_TIMEOUT));
      end
    end while (!acknowledged);
    csr_req = 1'b0;
    if (ack_rises != rises + 1) begin
      error($sformatf("%0d csr_ack rises during one request to 0x%04h", ack_rises - rises, address));
    end
    latency = int'((ack_rise_time - start_edge) / (2.0 * REG_HALF_PERIOD));

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge reg_clk);
      acknowledged = csr_ack;
      #(DRIVE_DELAY);
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("csr_ack stuck high after a request to 0x%04h", address));
      end
    end while (acknowledged);
  endtask

  task automatic csr_write_register(input logic [15:0] address, input logic [31:0] data, output int latency);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused, latency);
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int latency;
    csr_access(1'b0, address, '0, data, latency);
    if (data !== expected) begin
      error($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // Write the reset configuration and the case's, and take the write latency
  task automatic configure();
    int latency;
    int first_latency;
    for (int i = 0; i < 5 + cfg_count; i++) begin
      if (i < 4) begin
        csr_write_register(ADDR_PILOT_SEED0 + 16'(4 * i), SEED_RESET, latency);
      end else if (i == 4) begin
        csr_write_register(ADDR_ICI_COEF, 32'h0, latency);
      end else begin
        csr_write_register(cfg_words[2 * (i - 5) + 1][15:0], cfg_words[2 * (i - 5) + 2], latency);
      end
      if (i == 0) begin
        first_latency = latency;
      end else if (latency != first_latency) begin
        error($sformatf("write latency %0d reg_clk edges, earlier %0d: the header times cannot be predicted",
                        latency, first_latency));
      end
    end
    ack_edges = first_latency;
    $display("configured: %0d writes, each complete %0d reg_clk edges after its request edge", 5 + cfg_count,
             ack_edges);
  endtask

  // Egress checker, with out_ready high throughout
  int out_index = 0;
  longint last_egress_edge = 0;

  always @(posedge clk) begin
    if (out_valid && out_ready && rst_n) begin
      if (out_index >= out_count) begin
        error($sformatf("extra egress beat 0x%016h after all %0d expected beats", out_data, out_count));
      end else if (out_data !== out_beats[out_index + 1]) begin
        error($sformatf("case %s egress beat %0d: got 0x%016h, expected 0x%016h (differs in 0x%016h)", case_name,
                        out_index, out_data, out_beats[out_index + 1], out_data ^ out_beats[out_index + 1]));
      end
      out_index++;
      last_egress_edge = clk_edges;
    end
  end

  // Timed write in flight
  // A FIRST beat other than a timed write's own waits until no write is in
  // flight, so that no other header meets a write.
  bit write_in_flight = 1'b0;
  bit register_port_busy = 1'b0;
  int writes_before = 0;
  int writes_at = 0;
  int writes_after = 0;

  // Write ICI_COEF for one timed entry, then read it back
  task automatic timed_write_access(input int entry, input logic [31:0] value);
    logic [31:0] unused;
    int latency;
    csr_access(1'b1, ADDR_ICI_COEF, value, unused, latency);
    write_in_flight = 1'b0;
    if (latency != ack_edges) begin
      error($sformatf("timed write %0d took %0d reg_clk edges, configured writes %0d", entry, latency, ack_edges));
    end
    csr_expect(ADDR_ICI_COEF, value, $sformatf("read back after timed write %0d", entry));
    register_port_busy = 1'b0;
  endtask

  // Present one beat and wait until it is taken
  task automatic send_beat(input logic [63:0] beat, output realtime taken_time, output int stalls);
    bit taken;
    in_valid = 1'b1;
    in_data = beat;
    stalls = -1;
    do begin
      @(posedge clk);
      taken = in_ready;
      taken_time = $realtime;
      stalls++;
      #(DRIVE_DELAY);
    end while (!taken);
    in_valid = 1'b0;
  endtask

  // Send a FIRST beat so that it is taken at the first clk edge at least the
  // entry's offset, in clk cycles, after its write completes
  // A negative offset puts the header ahead of the completion, which is then
  // predicted from the request edge and the latency of the configured writes.
  task automatic timed_header(input int entry, input logic [63:0] beat);
    realtime completion;
    realtime target;
    realtime taken_time;
    real offset;
    int wanted;
    int requests_before;
    int rises_before;
    int stalls;
    logic [31:0] value;
    wanted = timed_offset(entry);
    value = timed_words[4 * entry + 4];
    if (timed_words[4 * entry + 3][15:0] != ADDR_ICI_COEF) begin
      fail($sformatf("timed write %0d is to 0x%04h; this bench times ICI_COEF writes only", entry,
                     timed_words[4 * entry + 3][15:0]));
    end
    wait (!register_port_busy);
    requests_before = requests;
    rises_before = ack_rises;
    write_in_flight = 1'b1;
    register_port_busy = 1'b1;
    fork
      timed_write_access(entry, value);
    join_none

    // Take the target time from the predicted or the seen completion
    wait (requests == requests_before + 1);
    if (wanted < 0) begin
      target = request_edge + real'(ack_edges) * 2.0 * REG_HALF_PERIOD + real'(wanted) * clk_period;
    end else begin
      wait (ack_rises == rises_before + 1);
      target = ack_rise_time + real'(wanted) * clk_period;
    end

    // Wait for the clk edge before the target, then present the beat
    #(DRIVE_DELAY);
    while (last_clk_rise + clk_period < target - 0.001) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    send_beat(beat, taken_time, stalls);

    // Compare the header's place with the completion
    wait (ack_rises == rises_before + 1);
    completion = ack_rise_time;
    offset = (taken_time - completion) / clk_period;
    if (offset < real'(wanted) - 0.001 || offset >= real'(wanted) + 1.001) begin
      error($sformatf("header of timed write %0d taken %.2f clk cycles from the completion, wanted %0d to %0d",
                      entry, offset, wanted, wanted + 1));
    end
    if (offset > 1.0) begin
      writes_before++;
    end else if (offset < -1.0) begin
      writes_after++;
    end else begin
      writes_at++;
    end
    $display("timed write %0d: ICI_COEF 0x%08h complete at %.3f ns, header of beat %0d taken %.2f clk cycles %s",
             entry, value, completion, timed_beat(entry), offset < 0.0 ? -offset : offset,
             offset < 0.0 ? "before it" : "after it");
  endtask

  // Ingress driver
  // The beats after a timed header must go in without a stall. A stall shows
  // that the header waited for its lane, which then took ICI_COEF later than
  // the header's place says.
  bit ingress_done = 1'b0;
  int in_index = 0;

  task automatic send_traffic();
    int entry;
    int timed_beats_left;
    int stalls;
    realtime taken_time;
    logic [63:0] beat;
    entry = 0;
    timed_beats_left = 0;
    #(DRIVE_DELAY);
    while (in_index < in_count) begin
      beat = in_beats[in_index + 1];
      if (entry < timed_count && timed_beat(entry) == in_index) begin
        if (!beat[BIT_FIRST]) begin
          fail($sformatf("timed write %0d is placed at ingress beat %0d, which has no FIRST bit", entry, in_index));
        end
        timed_header(entry, beat);
        timed_beats_left = (96 << beat[52:51]) - 1;
        entry++;
      end else begin
        if (beat[BIT_FIRST] && write_in_flight) begin
          wait (!write_in_flight);
          @(posedge clk);
          #(DRIVE_DELAY);
        end
        send_beat(beat, taken_time, stalls);
        if (timed_beats_left > 0) begin
          timed_beats_left--;
          if (stalls > 0) begin
            error($sformatf("ingress beat %0d, inside the allocation of timed write %0d, waited %0d cycles", in_index,
                            entry - 1, stalls));
          end
        end
      end
      in_index++;
    end
    if (entry != timed_count) begin
      fail($sformatf("%0d of %0d timed writes placed, the rest name no ingress beat in order", entry, timed_count));
    end
    ingress_done = 1'b1;
    $display("ingress: all %0d beats sent by clk cycle %0d", in_count, clk_edges);
  endtask

  // Run
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_folder));
    if (cases_folder.len() > 0 && cases_folder[cases_folder.len() - 1] != "/") begin
      cases_folder = {cases_folder, "/"};
    end
    $display("case %s from %s, clk period %.3f ns, reg_clk period %.3f ns at phase %.3f ns", case_name, cases_folder,
             clk_period, 2.0 * REG_HALF_PERIOD, reg_phase);
    load_case();

    // Reset both domains
    #(1.37);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(100.0);
    reg_rst_n = 1'b1;
    #(7.0 * clk_period);
    rst_n = 1'b1;

    // Wait for the twiddle fill
    for (int waited = 0; !in_ready; waited++) begin
      @(posedge clk);
      if (waited > FILL_TIMEOUT) begin
        fail($sformatf("in_ready still low %0d cycles after reset", FILL_TIMEOUT));
      end
    end
    configure();

    // Send the case and wait for its egress
    fork
      send_traffic();
    join_none
    last_egress_edge = clk_edges;
    while (out_index < out_count || !ingress_done || register_port_busy) begin
      @(posedge clk);
      if (clk_edges - last_egress_edge > EGRESS_TIMEOUT) begin
        fail($sformatf("case %s: egress stopped at beat %0d of %0d, ingress at beat %0d of %0d", case_name,
                       out_index, out_count, in_index, in_count));
      end
    end
    repeat (EXTRA_WAIT) @(posedge clk);
    #(DRIVE_DELAY);
    $display("egress: all %0d beats received by clk cycle %0d", out_count, clk_edges);

    // Read the registers once the egress has drained
    for (int i = 0; i < csr_count; i++) begin
      csr_expect(csr_words[2 * i + 1][15:0], csr_words[2 * i + 2], "expected register read after traffic");
    end
    $display("timed writes: %0d complete before their header, %0d within a clk cycle of it, %0d after it",
             writes_before, writes_at, writes_after);
    $display("%0d clk cycles", clk_edges);
    if (error_count > 0) begin
      fail($sformatf("%0d errors", error_count));
    end else if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
