// Timed register write testbench

module timed_write_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Bench limits
  localparam int MAX_BEATS = 65536;
  localparam int MAX_ACCESSES = 256;
  localparam int FILL_TIMEOUT = 5000;
  localparam int MAX_GAP = 5000;
  localparam int CSR_TIMEOUT = 300;
  localparam longint EGRESS_TIMEOUT = 40000;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int EXTRA_WAIT = 400;
  localparam int ERROR_LIMIT = 10;
  localparam int SETTLE_CYCLES = 20;
  localparam real PLACE_MARGIN = 20.0;
  localparam logic [31:0] NO_HOLD = 32'hFFFF_FFFF;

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
  string mode = "timed";
  bit late_mode = 1'b0;
  bit gaps_mode = 1'b0;
  real clk_period = 0.941;
  real reg_phase = 3.217;

  // Window steps, in clk cycles from the FIRST beat's acceptance to csr_ack
  // Fine steps cover the range in which a header can meet the write, and the
  // coarse ones put csr_ack well before and well after the FIRST beat.
  int window_from = -20;
  int window_to = 80;
  int window_step = 1;
  localparam int COARSE_STEPS = 8;
  localparam int WINDOW_COARSE [COARSE_STEPS] = '{-300, -150, -60, 120, 200, 400, 700, 1100};

  // Reach of a write, in reg_clk cycles before csr_ack rises
  // The write changes the register at a clk edge 3 to 5 reg_clk cycles before
  // csr_ack, so a FIRST beat accepted more than 5 before it keeps the old value
  // and one accepted less than 3 before it, or after it, takes the new one.
  localparam int WRITE_EARLIEST = 5;
  localparam int WRITE_LATEST = 3;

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
  longint watchdog_base = 0;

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
    if (clk_edges - watchdog_base > WATCHDOG_CYCLES) begin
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
  logic [63:0] new_beats [0:MAX_BEATS];
  logic [31:0] late_words [0:5];
  logic [31:0] gap_words [0:2 * MAX_ACCESSES];
  int in_count = 0;
  int out_count = 0;
  int cfg_count = 0;
  int csr_count = 0;
  int timed_count = 0;
  int new_count = 0;
  int late_count = 0;
  int gap_count = 0;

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
    $readmemh({base, ".in.hex"}, in_beats);
    $readmemh({base, ".out.hex"}, out_beats);
    $readmemh({base, ".cfg.hex"}, cfg_words);
    check_count({base, ".in.hex"}, in_beats[0], '1, MAX_BEATS, in_count);
    check_count({base, ".out.hex"}, out_beats[0], '1, MAX_BEATS, out_count);
    check_count({base, ".cfg.hex"}, 64'(cfg_words[0]), 64'(32'hFFFF_FFFF), MAX_ACCESSES, cfg_count);
    if (late_mode) begin
      load_late(base);
      return;
    end
    if (gaps_mode) begin
      load_gaps(base);
      return;
    end
    csr_words[0] = '1;
    timed_words[0] = '1;
    $readmemh({base, ".csr.hex"}, csr_words);
    $readmemh({base, ".writes.hex"}, timed_words);
    check_count({base, ".csr.hex"}, 64'(csr_words[0]), 64'(32'hFFFF_FFFF), MAX_ACCESSES, csr_count);
    check_count({base, ".writes.hex"}, 64'(timed_words[0]), 64'(32'hFFFF_FFFF), MAX_ACCESSES, timed_count);
    if (timed_count == 0) begin
      fail($sformatf("case %s has no timed writes", case_name));
    end
    $display("case %s: %0d ingress beats, %0d egress beats, %0d register writes before traffic, %0d timed writes",
             case_name, in_count, out_count, cfg_count, timed_count);
  endtask

  // Read the idle cycles of a gaps case
  task automatic load_gaps(input string base);
    gap_words[0] = '1;
    $readmemh({base, ".gaps.hex"}, gap_words);
    check_count({base, ".gaps.hex"}, 64'(gap_words[0]), 64'(32'hFFFF_FFFF), MAX_ACCESSES, gap_count);
    if (gap_count == 0) begin
      fail($sformatf("case %s has no gaps", case_name));
    end
    for (int i = 0; i < gap_count; i++) begin
      if (gap_words[2 * i + 2] == 0 || gap_words[2 * i + 2] > 32'(MAX_GAP)) begin
        fail($sformatf("gap %0d of case %s is %0d clk cycles, not 1 to %0d", i, case_name, gap_words[2 * i + 2],
                       MAX_GAP));
      end
    end
    $display("case %s: %0d ingress beats, %0d egress beats, %0d register writes before traffic, %0d gaps",
             case_name, in_count, out_count, cfg_count, gap_count);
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
    repeat (REQUEST_SPACING) @(posedge reg_clk);
    csr_request(write, address, write_data, read_data, latency);
  endtask

  // Make one request from the reg_clk edge at which it is called
  task automatic csr_request(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                             output logic [31:0] read_data, output int latency);
    int waited;
    int rises;
    bit acknowledged;
    realtime start_edge;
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
    if (out_valid && out_ready && rst_n && !late_mode) begin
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
  // the header's place says. A beat after a gap must go in without a stall too,
  // or the port has absorbed the gap and the beat reaches the design no later.
  bit ingress_done = 1'b0;
  int in_index = 0;
  int gap_cycles = 0;
  int gap_beats_taken = 0;

  task automatic send_traffic();
    int entry;
    int gap_entry;
    int timed_beats_left;
    int stalls;
    bit after_gap;
    realtime taken_time;
    logic [63:0] beat;
    entry = 0;
    gap_entry = 0;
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

        // Hold in_valid low before a gap's beat
        after_gap = gap_entry < gap_count && int'(gap_words[2 * gap_entry + 1]) == in_index;
        if (after_gap) begin
          repeat (gap_words[2 * gap_entry + 2]) @(posedge clk);
          #(DRIVE_DELAY);
          gap_cycles += int'(gap_words[2 * gap_entry + 2]);
          gap_entry++;
        end
        send_beat(beat, taken_time, stalls);
        if (after_gap && stalls > 0) begin
          error($sformatf("ingress beat %0d, after gap %0d, waited %0d cycles, so the port absorbed the gap",
                          in_index, gap_entry - 1, stalls));
        end else if (after_gap) begin
          gap_beats_taken++;
        end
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
    if (gap_entry != gap_count) begin
      fail($sformatf("%0d of %0d gaps placed, the rest name no ingress beat in order", gap_entry, gap_count));
    end
    ingress_done = 1'b1;
    $display("ingress: all %0d beats sent by clk cycle %0d", in_count, clk_edges);
  endtask

  // Late register writes
  // A late case names one FIRST beat and a register write placed after its
  // acceptance. The .out.hex file holds the egress with the value that held
  // when that beat was accepted, the .new.hex file the egress with the value
  // written, and the .late.hex line the beat's index, the request's delay in
  // clk cycles after the acceptance, the address, the data and the clk cycles
  // from the later of the acceptance and csr_ack to raising out_ready (all ones
  // when out_ready stays high).
  int late_index = 0;
  int late_delay = 0;
  logic [15:0] late_address = '0;
  logic [31:0] late_data = '0;
  logic [31:0] late_hold = NO_HOLD;
  logic [31:0] late_configured = '0;
  int checked_start = 0;
  int checked_size = 0;

  function automatic string register_name(input logic [15:0] address);
    if (address == ADDR_ICI_COEF) begin
      return "ICI_COEF";
    end
    return $sformatf("PILOT_SEED%0d", (address - ADDR_PILOT_SEED0) / 4);
  endfunction

  function automatic string value_name(input int verdict);
    return verdict == 0 ? "old value" : verdict == 1 ? "new value" : "neither value";
  endfunction

  function automatic string beat_fields(input logic [63:0] beat);
    return $sformatf("0x%016h (I %0d, Q %0d, EXP %0d)", beat, $signed(beat[15:0]), $signed(beat[31:16]),
                     $signed(beat[63:55]));
  endfunction

  task automatic load_late(input string base);
    logic [63:0] header;
    string egress;
    new_beats[0] = '1;
    late_words[0] = '1;
    $readmemh({base, ".new.hex"}, new_beats);
    $readmemh({base, ".late.hex"}, late_words);
    check_count({base, ".new.hex"}, new_beats[0], '1, MAX_BEATS, new_count);
    check_count({base, ".late.hex"}, 64'(late_words[0]), 64'(32'hFFFF_FFFF), 1, late_count);
    if (late_count != 1) begin
      fail($sformatf("case %s has no late write", case_name));
    end
    late_index = int'(late_words[1]);
    late_delay = int'($signed(late_words[2]));
    late_address = late_words[3][15:0];
    late_data = late_words[4];
    late_hold = late_words[5];

    // Take the register's value before traffic from the case, else its reset value
    late_configured = late_address == ADDR_ICI_COEF ? 32'h0 : SEED_RESET;
    for (int i = 0; i < cfg_count; i++) begin
      if (cfg_words[2 * i + 1][15:0] == late_address) begin
        late_configured = cfg_words[2 * i + 2];
      end
    end

    // Check that the checked allocation is the last and that the two files tell the values apart
    header = in_beats[late_index + 1];
    if (late_index >= in_count || !header[BIT_FIRST]) begin
      fail($sformatf("late write of case %s is placed at ingress beat %0d, which is no FIRST beat", case_name,
                     late_index));
    end
    checked_size = 96 << header[52:51];
    checked_start = out_count - checked_size;
    if (new_count != out_count || late_index + checked_size != in_count) begin
      fail($sformatf("case %s: the late write's allocation must be the last, and the egress files of one length",
                     case_name));
    end
    for (int i = 0; i < checked_start; i++) begin
      if (out_beats[i + 1] !== new_beats[i + 1]) begin
        fail($sformatf("case %s: egress files differ at beat %0d, before the checked allocation", case_name, i));
      end
    end
    if (out_beats[out_count] === new_beats[out_count]) begin
      fail($sformatf("case %s: egress files agree on the checked allocation's last beat", case_name));
    end
    egress = late_hold == NO_HOLD ? "out_ready high" : $sformatf("out_ready low until %0d clk cycles after it",
                                                                  late_hold);
    $display("case %s: %0d ingress beats, %0d egress beats, %0d register writes before traffic", case_name, in_count,
             out_count, cfg_count);
    $display("case %s: %s 0x%08h written %0d clk cycles after the FIRST beat of ingress beat %0d (%0d subcarriers, slot %0d), %s",
             case_name, register_name(late_address), late_data, late_delay, late_index, checked_size, header[54:53],
             egress);
  endtask

  // Store the egress of a late case
  logic [63:0] got_beats [0:MAX_BEATS];

  always @(posedge clk) begin
    if (out_valid && out_ready && rst_n && late_mode) begin
      if (out_index >= out_count) begin
        error($sformatf("extra egress beat 0x%016h after all %0d expected beats", out_data, out_count));
      end else begin
        got_beats[out_index] = out_data;
      end
      out_index++;
      last_egress_edge = clk_edges;
    end
  end

  // Ingress driver of a late case
  // The checked FIRST beat waits for a target time from the write's placement,
  // and is presented so that it is taken at the clk edge nearest to it.
  bit header_waiting = 1'b0;
  bit header_sent = 1'b0;
  realtime header_target = 0.0;
  bit header_placed = 1'b0;
  realtime header_taken = 0.0;
  int header_stalls = 0;

  task automatic send_late_traffic(input bit settle);
    realtime taken_time;
    int stalls;
    for (int index = 0; index < in_count; index++) begin
      if (index == late_index) begin
        if (settle) begin
          repeat (SETTLE_CYCLES) @(posedge clk);
          #(DRIVE_DELAY);
        end
        header_waiting = 1'b1;
        wait (header_placed);
        while (last_clk_rise + 1.5 * clk_period <= header_target) begin
          @(posedge clk);
          #(DRIVE_DELAY);
        end
        send_beat(in_beats[index + 1], taken_time, stalls);
        header_taken = taken_time;
        header_stalls = stalls;
        header_sent = 1'b1;
      end else begin
        send_beat(in_beats[index + 1], taken_time, stalls);
      end
    end
    ingress_done = 1'b1;
  endtask

  // First reg_clk rise at or after a time
  function automatic realtime reg_rise_after(input realtime earliest);
    real period;
    period = 2.0 * REG_HALF_PERIOD;
    if (earliest <= reg_phase) begin
      return reg_phase;
    end
    return reg_phase + $ceil((earliest - reg_phase) / period - 0.0001) * period;
  endfunction

  // Place the late write and the checked FIRST beat
  // With window set, the beat and the request are placed so that csr_ack is
  // predicted the given clk cycles after the beat's acceptance. Otherwise the
  // request follows the beat by the case's delay, or leads it for a negative one.
  realtime late_ack = 0.0;
  real late_offset = 0.0;

  task automatic place_late_write(input bit window, input int offset);
    realtime now;
    realtime request_time;
    realtime latency;
    realtime release_time;
    logic [31:0] unused;
    int edges;
    wait (header_waiting);
    now = $realtime;
    latency = real'(ack_edges) * 2.0 * REG_HALF_PERIOD;
    if (window) begin
      request_time = reg_rise_after(now + PLACE_MARGIN + (real'(offset) * clk_period > latency ?
                                                          real'(offset) * clk_period - latency : 0.0));
      header_target = request_time + latency - real'(offset) * clk_period;
      header_placed = 1'b1;
    end else if (late_delay < 0) begin
      request_time = reg_rise_after(now + PLACE_MARGIN);
      header_target = request_time - real'(late_delay) * clk_period;
      header_placed = 1'b1;
    end else begin
      header_target = now;
      header_placed = 1'b1;
      wait (header_sent);
      request_time = reg_rise_after(header_taken + real'(late_delay) * clk_period);
      if (request_time < $realtime) begin
        request_time = reg_rise_after($realtime);
      end
    end

    // Request at the chosen reg_clk edge
    while ($realtime < request_time - 0.001) begin
      @(posedge reg_clk);
    end
    csr_request(1'b1, late_address, late_data, unused, edges);
    late_ack = ack_rise_time;
    if (edges != ack_edges) begin
      error($sformatf("late write took %0d reg_clk edges, configured writes %0d", edges, ack_edges));
    end
    csr_expect(late_address, late_data, "read back after the late write");

    // Raise out_ready once both the write and the beat are in
    wait (header_sent);
    late_offset = (late_ack - header_taken) / clk_period;
    if (late_hold != NO_HOLD) begin
      release_time = (late_ack > header_taken ? late_ack : header_taken) + real'(late_hold) * clk_period;
      while ($realtime < release_time) begin
        @(posedge clk);
      end
      #(DRIVE_DELAY);
      out_ready = 1'b1;
    end
  endtask

  // Send the case once and judge the checked allocation: 0 old value, 1 new value, 2 neither
  task automatic run_late_case(input bit window, input int offset, output int verdict);
    int old_equal;
    int new_equal;
    int first_wrong;
    watchdog_base = clk_edges;
    out_index = 0;
    ingress_done = 1'b0;
    header_waiting = 1'b0;
    header_placed = 1'b0;
    header_sent = 1'b0;
    out_ready = late_hold == NO_HOLD;
    fork
      send_late_traffic(window);
      place_late_write(window, offset);
    join
    last_egress_edge = clk_edges;
    while (out_index < out_count) begin
      @(posedge clk);
      if (clk_edges - last_egress_edge > EGRESS_TIMEOUT) begin
        fail($sformatf("case %s: egress stopped at beat %0d of %0d", case_name, out_index, out_count));
      end
    end
    repeat (EXTRA_WAIT) @(posedge clk);
    #(DRIVE_DELAY);

    // Check the allocations before the checked one against the single expected egress
    for (int i = 0; i < checked_start; i++) begin
      if (got_beats[i] !== out_beats[i + 1]) begin
        error($sformatf("case %s egress beat %0d, before the checked allocation: got %s, expected %s", case_name,
                        i, beat_fields(got_beats[i]), beat_fields(out_beats[i + 1])));
      end
    end

    // Compare the checked allocation with the old value's egress and the new value's
    old_equal = 0;
    new_equal = 0;
    first_wrong = -1;
    for (int i = checked_start; i < out_count; i++) begin
      old_equal += int'(got_beats[i] === out_beats[i + 1]);
      new_equal += int'(got_beats[i] === new_beats[i + 1]);
      if (first_wrong < 0 && got_beats[i] !== out_beats[i + 1]) begin
        first_wrong = i;
      end
    end
    if (old_equal == checked_size) begin
      verdict = 0;
    end else if (new_equal == checked_size) begin
      verdict = 1;
    end else begin
      verdict = 2;
    end
    if (verdict != 0 && !window) begin
      error($sformatf("case %s egress beat %0d, first of the checked allocation to differ: got %s, expected %s",
                      case_name, first_wrong, beat_fields(got_beats[first_wrong]),
                      beat_fields(out_beats[first_wrong + 1])));
    end
    if (verdict == 2) begin
      error($sformatf("case %s: the checked allocation is neither the old value's egress nor the new value's, %0d %s",
                      case_name, checked_size,
                      $sformatf("beats of which %0d equal the old value's and %0d the new value's", old_equal,
                                new_equal)));
    end
  endtask

  // Run a late case once
  task automatic run_late();
    int verdict;
    run_late_case(1'b0, 0, verdict);
    if (late_offset <= 0.0) begin
      error($sformatf("late write complete %.2f clk cycles before the FIRST beat was accepted, so it is not late",
                      -late_offset));
    end
    if (verdict == 1) begin
      error($sformatf("case %s: the allocation of ingress beat %0d took %s 0x%08h, written after its FIRST beat, %s",
                      case_name, late_index, register_name(late_address), late_data,
                      $sformatf("not 0x%08h (all %0d beats equal the model's egress for the value written)",
                                late_configured, checked_size)));
    end
    $display("late write: %s 0x%08h requested %0d clk cycles after the FIRST beat of ingress beat %0d, %s, %s taken",
             register_name(late_address), late_data, late_delay, late_index,
             $sformatf("csr_ack %.2f clk cycles after that beat", late_offset), value_name(verdict));
  endtask

  // Repeat a late case with csr_ack moved from well before to well after the FIRST beat
  // The lead of a step is the time from the FIRST beat's acceptance to the rise
  // of csr_ack, negative when csr_ack rises first.
  task automatic run_window();
    int offsets [$];
    int verdict;
    int old_steps;
    int new_steps;
    int steps_before_reach;
    real earliest_ns;
    real latest_ns;
    real lead_ns;
    real smallest_old;
    real largest_new;
    bit old_seen;
    bit new_seen;
    int latency;
    string side;
    string note;

    // Build the steps, coarse ones outside the fine range
    for (int i = 0; i < COARSE_STEPS; i++) begin
      if (WINDOW_COARSE[i] < window_from) begin
        offsets.push_back(WINDOW_COARSE[i]);
      end
    end
    for (int offset = window_from; offset <= window_to; offset += window_step) begin
      offsets.push_back(offset);
    end
    for (int i = 0; i < COARSE_STEPS; i++) begin
      if (WINDOW_COARSE[i] > window_to) begin
        offsets.push_back(WINDOW_COARSE[i]);
      end
    end

    // Take the write's reach from the reg_clk period
    earliest_ns = real'(WRITE_EARLIEST) * 2.0 * REG_HALF_PERIOD;
    latest_ns = real'(WRITE_LATEST) * 2.0 * REG_HALF_PERIOD;
    $display("window: %0d steps of %s 0x%08h after 0x%08h, csr_ack placed %0d to %0d clk cycles after the FIRST beat",
             offsets.size(), register_name(late_address), late_data, late_configured, offsets[0],
             offsets[offsets.size() - 1]);
    $display("window: old value required at a lead over %.2f ns, new value at a lead under %.2f ns", earliest_ns,
             latest_ns);
    old_steps = 0;
    new_steps = 0;
    steps_before_reach = 0;
    old_seen = 1'b0;
    new_seen = 1'b0;
    smallest_old = 0.0;
    largest_new = 0.0;
    foreach (offsets[step]) begin

      // Restore the value before traffic
      if (step > 0) begin
        csr_write_register(late_address, late_configured, latency);
        csr_expect(late_address, late_configured, "read back of the restored value");
      end
      run_late_case(1'b1, offsets[step], verdict);
      lead_ns = late_offset * clk_period;
      side = late_offset < 0.0 ? "before" : "after";
      note = header_stalls > 0 ? $sformatf(" (the FIRST beat waited %0d clk cycles)", header_stalls) : "";
      $display("step %0d: csr_ack %.2f clk cycles (%.2f ns) %s the FIRST beat's acceptance, %s%s", step,
               late_offset < 0.0 ? -late_offset : late_offset, lead_ns < 0.0 ? -lead_ns : lead_ns, side,
               value_name(verdict), note);
      steps_before_reach += int'(lead_ns > earliest_ns);

      // Hold each value to its side of the write's reach
      if (verdict == 0) begin
        old_steps++;
        if (lead_ns < latest_ns) begin
          error($sformatf("step %0d: old value taken at a lead of %.2f clk cycles (%.2f ns), %s %.2f ns (%0d %s",
                          step, late_offset, lead_ns, "but a write has changed the register", latest_ns,
                          WRITE_LATEST, "reg_clk cycles) before csr_ack"));
        end
        if (!old_seen || late_offset < smallest_old) begin
          smallest_old = late_offset;
        end
        old_seen = 1'b1;
      end else if (verdict == 1) begin
        new_steps++;
        if (lead_ns > earliest_ns) begin
          error($sformatf("step %0d: new value taken at a lead of %.2f clk cycles (%.2f ns), %s %.2f ns (%0d %s",
                          step, late_offset, lead_ns, "but a write changes the register at most", earliest_ns,
                          WRITE_EARLIEST, "reg_clk cycles) before csr_ack"));
        end
        if (!new_seen || late_offset > largest_new) begin
          largest_new = late_offset;
        end
        new_seen = 1'b1;
      end
    end

    // Fail a window with no step before the write's earliest change
    // Fine steps set by plusargs can pass over every lead beyond it and leave no coarse
    // step past the fine range, whereas the coarse steps before the beat always remain.
    if (steps_before_reach == 0) begin
      error($sformatf("window: no step had a lead over %.2f ns, so the old value went unchecked", earliest_ns));
    end

    // Report the figures
    $display("window: %0d steps, %0d old value, %0d new value, %0d neither", offsets.size(), old_steps,
             new_steps, offsets.size() - old_steps - new_steps);
    if (new_seen) begin
      $display("window: largest lead with the new value %.2f clk cycles (%.2f ns)", largest_new,
               largest_new * clk_period);
    end else begin
      $display("window: no step took the new value");
    end
    if (old_seen) begin
      $display("window: smallest lead with the old value %.2f clk cycles (%.2f ns)", smallest_old,
               smallest_old * clk_period);
    end else begin
      $display("window: no step took the old value");
    end
  endtask

  // Run
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("window_from=%d", window_from));
    void'($value$plusargs("window_to=%d", window_to));
    void'($value$plusargs("window_step=%d", window_step));
    if (mode != "timed" && mode != "late" && mode != "window" && mode != "gaps") begin
      fail($sformatf("unknown mode %s (timed, late, window or gaps)", mode));
    end
    late_mode = mode == "late" || mode == "window";
    gaps_mode = mode == "gaps";
    if (window_step < 1) begin
      fail($sformatf("window step of %0d clk cycles", window_step));
    end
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

    // Run a late case, once or over the window
    if (late_mode) begin
      if (mode == "window") begin
        run_window();
      end else begin
        run_late();
      end
      $display("%0d clk cycles", clk_edges);
      if (error_count > 0) begin
        fail($sformatf("%0d errors", error_count));
      end else if (!failed) begin
        $display("BENCH PASS");
        $finish;
      end
    end else begin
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
      if (gaps_mode) begin
        $display("gaps: %0d idle clk cycles before %0d beats, %0d of them taken in the first cycle presented",
                 gap_cycles, gap_count, gap_beats_taken);
      end else begin
        $display("timed writes: %0d complete before their header, %0d within a clk cycle of it, %0d after it",
                 writes_before, writes_at, writes_after);
      end
      $display("%0d clk cycles", clk_edges);
      if (error_count > 0) begin
        fail($sformatf("%0d errors", error_count));
      end else if (!failed) begin
        $display("BENCH PASS");
        $finish;
      end
    end
  end

endmodule
