// Soapstone-PNC top-level testbench

module pnc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Bench limits
  localparam int MAX_BEATS = 65536;
  localparam int MAX_ACCESSES = 256;
  localparam int SYMBOL_PERIOD = 9480;
  localparam int FILL_TIMEOUT = 5000;
  localparam longint EGRESS_TIMEOUT = 40000;
  localparam int EXTRA_WAIT = 400;
  localparam int CSR_TIMEOUT = 300;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int ERROR_LIMIT = 10;

  // Reset windows of the interface description
  // The bench samples the ports at a clock edge before the design updates
  // them, so a port that must be low two cycles after the pin falls is first
  // checked at the third edge.
  localparam longint CLK_RESET_ENTRY = 3;
  localparam longint CLK_RESET_HOLD = 64;
  localparam longint REG_RESET_ENTRY = 2;
  localparam longint REG_RESET_HOLD = 16;
  localparam longint CLK_RESET_REG_ENTRY = 4;
  localparam longint CLK_RESET_REG_HOLD = 12;

  // Input drive delay
  // The simulator resumes waiting processes ahead of the clocked blocks of the design,
  // so the bench samples at an edge and changes inputs a little after it.
  localparam real DRIVE_DELAY = 0.01;

  // Register clock, asynchronous to clk
  localparam real REG_HALF_PERIOD = 5.0;
  localparam real REG_PHASE = 3.217;

  // Read sweep across a short clk reset
  // The bridge's read data crosses into reg_clk without a synchronizer, under
  // the constraints' 0.941 ns bound, so it must be stable that long before the
  // reg_clk edge that captures it.
  localparam real CROSSING_BOUND = 0.941;
  localparam int SWEEP_OFFSETS = 60;
  localparam real SWEEP_START = 1.5;
  localparam real SWEEP_STEP = 0.5;
  localparam int SWEEP_PHASES = 8;
  localparam int PHASE_SEARCH_LIMIT = 64;

  // Resets placed in lane 2's passes of the sizes case, in clk cycles from the
  // start of its traffic
  // Lane 2's first despreading pass runs from cycle 6,696 to 7,106, and it
  // passes its last unload beat to the top at cycle 7,303, as traced in the RTL.
  // The lane's own reset follows the pin by four cycles, so the unload resets
  // reach the lane one cycle before, at and one cycle after that beat. A change
  // in the lane's timing moves these cycles.
  localparam longint LANE2_DESPREAD_CYCLE = 6750;
  localparam longint DESPREAD_RESET_STEP = 150;
  localparam int DESPREAD_RESETS = 2;
  localparam longint LANE2_LAST_UNLOAD_CYCLE = 7303;
  localparam int UNLOAD_RESETS = 3;
  localparam longint LANE_RESET_DELAY = 4;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_PILOT_SEED0 = 16'h0010;
  localparam logic [15:0] ADDR_ICI_COEF = 16'h0020;
  localparam logic [15:0] ADDR_ALLOCATIONS = 16'h0030;
  localparam logic [15:0] ADDR_SYMBOLS = 16'h0034;
  localparam logic [15:0] ADDR_ERRORS = 16'h0038;
  localparam logic [31:0] ID_VALUE = 32'h504E4301;
  localparam logic [31:0] SEED_RESET = 32'h0000_0001;
  localparam logic [31:0] SEED_MASK = 32'h0000_7FFF;
  localparam int STATUS_FILL_DONE = 0;
  localparam int STATUS_CLK_RESET = 1;
  localparam int STATUS_BUSY = 2;

  // Beat fields
  localparam int BIT_FIRST = 48;
  localparam int BIT_EOS = 50;

  // Egress ready modes
  localparam int EGRESS_READY = 0;
  localparam int EGRESS_STALL = 1;
  localparam int EGRESS_RANDOM = 2;
  localparam int EGRESS_SHORT = 3;

  // Random out_ready bursts and stalls
  localparam int BURST_SPAN = 48;
  localparam int LONG_STALL_MIN = 500;
  localparam int LONG_STALL_SPAN = 2500;
  localparam int REFERENCE_STALL_PERCENT = 10;
  localparam int SHORT_READY_SPAN = 8;
  localparam int BACKUP_CYCLES = 8000;
  localparam longint HOLD_LIMIT = 30000;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic out_valid;
  logic out_ready;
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
  string test_name = "workload";
  string case_override = "";
  string short_stall_case = "";
  string cases_folder = "tests/cases/";
  int unsigned seed = 1;
  real clk_period = 0.941;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_HALF_PERIOD);
    end
  end

  // Errors and verdict
  int error_count = 0;
  bit failed = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  task automatic error(input string message);
    error_count++;
    $display("ERROR at %.1f ns, clk cycle %0d: %s", $realtime, clk_edges, message);
    if (error_count >= ERROR_LIMIT) begin
      fail($sformatf("%0d errors, run stopped", error_count));
    end
  endtask

  // Random numbers
  // A private xorshift keeps each seed's stimulus the same on every simulator.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // Edge counters and reset history
  longint clk_edges = 0;
  longint reg_edges = 0;
  longint clk_reset_fall = 0;
  longint clk_reset_rise = 0;
  longint clk_reset_fall_reg = 0;
  longint clk_reset_rise_reg = 0;
  longint reg_reset_fall = 0;
  longint reg_reset_rise = 0;
  int reg_reset_count = 0;

  always @(negedge rst_n) begin
    clk_reset_fall = clk_edges;
    clk_reset_fall_reg = reg_edges;
  end

  always @(posedge rst_n) begin
    clk_reset_rise = clk_edges;
    clk_reset_rise_reg = reg_edges;
  end

  always @(negedge reg_rst_n) begin
    reg_reset_fall = reg_edges;
    reg_reset_count++;
  end

  always @(posedge reg_rst_n) begin
    reg_reset_rise = reg_edges;
  end

  // Watchdog
  // The limits are scaled up by scale_limits() for runs that give the egress
  // fewer ready cycles.
  longint watchdog_cycles = WATCHDOG_CYCLES;
  longint egress_timeout = EGRESS_TIMEOUT;

  always @(posedge clk) begin
    if (clk_edges > watchdog_cycles) begin
      fail($sformatf("watchdog, run still going after %0d clk cycles", watchdog_cycles));
    end
  end

  // Vectors of the current case
  logic [63:0] in_beats [0:MAX_BEATS];
  logic [63:0] out_beats [0:MAX_BEATS];
  logic [31:0] cfg_words [0:2 * MAX_ACCESSES];
  logic [31:0] csr_words [0:2 * MAX_ACCESSES];
  string case_name = "";
  int in_count = 0;
  int out_count = 0;
  int cfg_count = 0;
  int csr_count = 0;
  int case_allocations = 0;
  int case_symbols = 0;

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

  task automatic load_case(input string name);
    string base;
    base = {cases_folder, name};
    in_beats[0] = '1;
    out_beats[0] = '1;
    cfg_words[0] = '1;
    csr_words[0] = '1;
    $readmemh({base, ".in.hex"}, in_beats);
    $readmemh({base, ".out.hex"}, out_beats);
    $readmemh({base, ".cfg.hex"}, cfg_words);
    check_count({base, ".in.hex"}, in_beats[0], '1, MAX_BEATS, in_count);
    check_count({base, ".out.hex"}, out_beats[0], '1, MAX_BEATS, out_count);
    check_count({base, ".cfg.hex"}, 64'(cfg_words[0]), 64'(32'hFFFF_FFFF), MAX_ACCESSES, cfg_count);
    csr_count = 0;
    if (failed) begin
      return;
    end
    if (name == "malformed" || name == "slots") begin
      $readmemh({base, ".csr.hex"}, csr_words);
      check_count({base, ".csr.hex"}, 64'(csr_words[0]), 64'(32'hFFFF_FFFF), MAX_ACCESSES, csr_count);
    end

    // Count allocations and symbols at the egress
    case_allocations = 0;
    case_symbols = 0;
    for (int i = 1; i <= out_count; i++) begin
      case_allocations += int'(out_beats[i][BIT_FIRST]);
      case_symbols += int'(out_beats[i][BIT_EOS]);
    end
    case_name = name;
    $display("case %s: %0d ingress beats, %0d egress beats (%0d allocations, %0d symbols), %0d register writes",
             name, in_count, out_count, case_allocations, case_symbols, cfg_count);
  endtask

  // Register port master
  // The master is reset with reg_rst_n, so an access in flight is abandoned
  // and reported as not completed.
  int csr_access_count = 0;

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    int reset_count;
    bit acknowledged;
    completed = 1'b0;
    read_data = '0;
    reset_count = reg_reset_count;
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
      if (reg_reset_count != reset_count) begin
        csr_req = 1'b0;
        return;
      end
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("register %s of 0x%04h not acknowledged in %0d reg_clk cycles",
                       write ? "write" : "read", address, CSR_TIMEOUT));
      end
    end while (!acknowledged);
    csr_req = 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge reg_clk);
      acknowledged = csr_ack;
      #(DRIVE_DELAY);
      waited++;
      if (reg_reset_count != reset_count) begin
        return;
      end
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("csr_ack stuck high after a request to 0x%04h", address));
      end
    end while (acknowledged);
    completed = 1'b1;
    csr_access_count++;
  endtask

  task automatic csr_write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    csr_access(1'b1, address, data, unused, completed);
    if (!completed) begin
      fail($sformatf("write of 0x%04h abandoned", address));
    end
  endtask

  task automatic csr_read_register(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    csr_access(1'b0, address, '0, data, completed);
    if (!completed) begin
      fail($sformatf("read of 0x%04h abandoned", address));
    end
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    csr_read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      error($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                      what, address, data, expected, mask));
    end
  endtask

  // Register port monitor
  // The port is sampled at each reg_clk edge before the design updates it, so
  // a value set at one edge is seen at the next. The reg_clk reset clears
  // csr_ack and csr_rdata at the first edge after reg_rst_n falls.
  logic csr_ack_before = 1'b0;
  logic csr_req_before = 1'b0;
  logic csr_req_earlier = 1'b0;
  logic [31:0] csr_rdata_before = '0;
  bit rdata_change_pending = 1'b0;
  longint rdata_change_edge = 0;

  always @(posedge reg_clk) begin
    bit reg_window;
    bit quiet;
    bit clk_window;
    bit rose;
    bit fell;
    bit changed;
    reg_edges = reg_edges + 1;
    reg_window = !reg_rst_n || (reg_edges - reg_reset_fall < REG_RESET_ENTRY) ||
                 (reg_edges - reg_reset_rise <= REG_RESET_HOLD);
    quiet = (reg_edges - reg_reset_fall >= REG_RESET_ENTRY) &&
            (!reg_rst_n || reg_edges - reg_reset_rise <= REG_RESET_HOLD);
    clk_window = !rst_n || (reg_edges - clk_reset_rise_reg <= CLK_RESET_REG_HOLD);
    rose = csr_ack && !csr_ack_before;
    fell = !csr_ack && csr_ack_before;
    changed = (csr_rdata !== csr_rdata_before);

    // Check the acknowledge
    if ((quiet || ((reg_edges - clk_reset_fall_reg >= CLK_RESET_REG_ENTRY) && !rst_n)) && csr_ack) begin
      error("csr_ack high while a domain is in reset");
    end else if (rose && !csr_req_before && reg_edges - reg_reset_fall >= REG_RESET_ENTRY) begin
      error("csr_ack rose without a request");
    end else if (fell && csr_req_earlier && !reg_window && !clk_window) begin
      error("csr_ack fell while csr_req was still high");
    end

    // Check that csr_rdata holds except before an acknowledge and in a reset
    if (rdata_change_pending) begin
      if (csr_ack || reg_window) begin
        rdata_change_pending = 1'b0;
      end else if (!clk_window) begin
        rdata_change_pending = 1'b0;
        error($sformatf("csr_rdata changed at reg_clk edge %0d but csr_ack did not rise at the next edge",
                        rdata_change_edge));
      end
    end
    if (quiet && csr_rdata !== 32'h0) begin
      error($sformatf("csr_rdata 0x%08h while the reg_clk domain is in reset, expected 0", csr_rdata));
    end else if (changed && csr_ack && !reg_window) begin
      error($sformatf("csr_rdata changed from 0x%08h to 0x%08h while csr_ack was high", csr_rdata_before, csr_rdata));
    end else if (changed && !reg_window) begin
      rdata_change_pending = 1'b1;
      rdata_change_edge = reg_edges - 1;
    end
    csr_ack_before = csr_ack;
    csr_req_earlier = csr_req_before;
    csr_req_before = csr_req;
    csr_rdata_before = csr_rdata;
  end

  // Register bridge read crossing
  // tb/register_bridge_check.sv is bound into the RTL bridge by tb/run_bench.sh
  // and calls this at every reg_clk edge that captures the read data.
  bit bridge_check_bound = 1'b0;
  int bridge_captures = 0;
  real bridge_closest = 1.0e6;

  task automatic check_bridge_capture(input real margin);
    bridge_captures++;
    if (margin < bridge_closest) begin
      bridge_closest = margin;
    end
    if (margin < CROSSING_BOUND) begin
      error($sformatf("bridge read data changed %.3f ns before the reg_clk edge that captures it, bound %.3f ns",
                      margin, CROSSING_BOUND));
    end
  endtask

  // Egress ready
  int egress_mode = EGRESS_READY;
  logic random_ready = 1'b1;
  int ready_run = 0;
  int ready_percent = 100;
  int long_stall_percent = 1;
  logic short_ready = 1'b1;
  int short_run = 0;

  assign out_ready = (egress_mode == EGRESS_READY) || (egress_mode == EGRESS_RANDOM && random_ready) ||
                     (egress_mode == EGRESS_SHORT && short_ready);

  always @(posedge clk) begin
    if (ready_run == 0) begin
      // Pick a burst length and a duty, now and then a long stall
      if (random_below(100) < long_stall_percent) begin
        ready_run = LONG_STALL_MIN + random_below(LONG_STALL_SPAN);
        ready_percent = 0;
      end else begin
        ready_run = 1 + random_below(BURST_SPAN);
        ready_percent = (random_below(3) == 0) ? 15 : ((random_below(2) == 0) ? 50 : 90);
      end
    end
    ready_run--;
    random_ready <= (random_below(100) < ready_percent);

    // Alternate short stalls of one to three cycles with short ready spells
    if (egress_mode == EGRESS_SHORT) begin
      if (short_run <= 1) begin
        short_run = short_ready ? 1 + random_below(3) : 1 + random_below(SHORT_READY_SPAN);
        short_ready <= !short_ready;
      end else begin
        short_run--;
      end
    end else begin
      short_run = 0;
      short_ready <= 1'b1;
    end
  end

  // Expected share of out_ready-high cycles in the random mode
  function automatic real random_ready_share(input int long_percent);
    real long_share;
    real burst_cycles;
    real ready_cycles;
    long_share = real'(long_percent) / 100.0;
    burst_cycles = (1.0 - long_share) * (1.0 + real'(BURST_SPAN - 1) / 2.0) +
                   long_share * (real'(LONG_STALL_MIN) + real'(LONG_STALL_SPAN - 1) / 2.0);
    ready_cycles = (1.0 - long_share) * (1.0 + real'(BURST_SPAN - 1) / 2.0) * (15.0 + 50.0 + 90.0) / 300.0;
    return ready_cycles / burst_cycles;
  endfunction

  // Scale the watchdog and the egress timeout to the stall rate
  // The base limits fit runs down to the ready share of long stalls in 10% of
  // bursts. Below that share both grow in inverse proportion, so that slow runs
  // finish and a hung design is still stopped.
  task automatic scale_limits(input int long_percent);
    real share;
    real scale;
    share = random_ready_share(long_percent);
    scale = random_ready_share(REFERENCE_STALL_PERCENT) / share;
    if (scale < 1.0) begin
      scale = 1.0;
    end
    watchdog_cycles = longint'(real'(WATCHDOG_CYCLES) * scale);
    egress_timeout = longint'(real'(EGRESS_TIMEOUT) * scale);
    $display("expected out_ready share %.1f%%, watchdog %0d clk cycles, egress timeout %0d clk cycles", 100.0 * share,
             watchdog_cycles, egress_timeout);
  endtask

  // Egress checker
  int out_index = 0;
  bit expect_traffic = 1'b0;
  bit egress_idle_required = 1'b0;
  longint last_egress_edge = 0;
  longint longest_egress_gap = 0;
  longint symbol_end_edges [$];
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  logic [63:0] out_data_before = '0;
  bit stall_check = 1'b0;
  int stall_cycles = 0;
  longint first_stall_edge = 0;
  longint last_stall_edge = 0;
  int first_stall_beat = 0;
  longint traffic_start_edge = 0;

  always @(posedge clk) begin
    bit entry;
    bit quiet;
    bit transfer;
    logic [63:0] expected;
    clk_edges = clk_edges + 1;
    entry = (clk_edges - clk_reset_fall < CLK_RESET_ENTRY);
    quiet = !entry && (!rst_n || clk_edges - clk_reset_rise <= CLK_RESET_HOLD);
    transfer = out_valid && out_ready;
    if (quiet) begin
      egress_idle_required = 1'b1;
    end

    // Check that no port accepts a transfer in reset
    if (quiet && in_ready) begin
      error($sformatf("in_ready high %0d clk cycles after rst_n %s", rst_n ? clk_edges - clk_reset_rise :
                      clk_edges - clk_reset_fall, rst_n ? "rose" : "fell"));
    end
    if (quiet && out_valid) begin
      error($sformatf("out_valid high %0d clk cycles after rst_n %s", rst_n ? clk_edges - clk_reset_rise :
                      clk_edges - clk_reset_fall, rst_n ? "rose" : "fell"));
    end

    // Check that out_valid stays low after a clk reset until new traffic
    if (!quiet && !entry && egress_idle_required && out_valid) begin
      error($sformatf("out_valid high %0d clk cycles after rst_n rose, before any ingress beat was taken",
                      clk_edges - clk_reset_rise));
    end

    // Check that out_data changes only with a new beat
    // The data register has no reset and can load once more at the edge at
    // which a clk reset clears out_valid.
    if (!out_valid && out_data !== out_data_before && clk_edges > 1 &&
        clk_edges - clk_reset_fall > CLK_RESET_ENTRY) begin
      error($sformatf("out_data changed while out_valid was low, 0x%016h to 0x%016h", out_data_before, out_data));
    end
    out_data_before = out_data;

    // Check the egress hold rule
    if (hold_pending && !quiet && clk_edges - clk_reset_fall > CLK_RESET_ENTRY) begin
      if (!out_valid) begin
        error("out_valid fell before its transfer");
      end else if (out_data !== hold_data) begin
        error($sformatf("out_data changed before its transfer, 0x%016h to 0x%016h", hold_data, out_data));
      end
    end
    hold_pending = out_valid && !out_ready;
    hold_data = out_data;

    // Check a stalled ingress beat
    if (stall_check && in_valid && !in_ready) begin
      if (stall_cycles == 0) begin
        first_stall_edge = clk_edges;
        first_stall_beat = in_index;
      end
      last_stall_edge = clk_edges;
      stall_cycles++;
    end

    // Compare an egress beat
    if (transfer && !entry) begin
      if (egress_idle_required) begin
        error($sformatf("egress beat 0x%016h after a reset, before new traffic", out_data));
      end else if (!expect_traffic) begin
        error($sformatf("egress beat 0x%016h with no traffic sent", out_data));
      end else if (out_index >= out_count) begin
        error($sformatf("extra egress beat 0x%016h after all %0d expected beats", out_data, out_count));
      end else begin
        expected = out_beats[out_index + 1];
        if (out_data !== expected) begin
          error($sformatf("case %s egress beat %0d: got 0x%016h, expected 0x%016h (differs in 0x%016h)",
                          case_name, out_index, out_data, expected, out_data ^ expected));
        end
        if (expected[BIT_EOS]) begin
          symbol_end_edges.push_back(clk_edges);
          $display("egress symbol %0d complete at clk cycle %0d", symbol_end_edges.size(), clk_edges);
        end
      end
      out_index++;
      if (clk_edges - last_egress_edge > longest_egress_gap) begin
        longest_egress_gap = clk_edges - last_egress_edge;
      end
      last_egress_edge = clk_edges;
    end
  end

  // Ingress driver
  // Each driver owns in_valid until the generation changes, so a reset can
  // hand the port to a new driver between two edges.
  int ingress_generation = 0;
  int in_index = 0;
  bit ingress_done = 1'b1;
  bit ingress_pause = 1'b0;

  task automatic send_traffic(input int generation, input int symbol_period, input bit random_gaps);
    int remaining;
    int symbol;
    int gap;
    bit taken;
    longint start_edge;
    logic [63:0] beat;
    remaining = 0;
    symbol = 0;
    start_edge = clk_edges;
    #(DRIVE_DELAY);
    while (in_index < in_count) begin
      beat = in_beats[in_index + 1];

      // Hold the first beat of a paced symbol for its slot
      if (symbol_period > 0 && remaining == 0) begin
        while (clk_edges < start_edge + longint'(symbol) * symbol_period) begin
          @(posedge clk);
          #(DRIVE_DELAY);
          if (generation != ingress_generation) return;
        end
      end

      // Insert a random gap
      if (random_gaps && random_below(4) == 0) begin
        gap = (random_below(150) == 0) ? 100 + random_below(900) : 1 + random_below(8);
        repeat (gap) @(posedge clk);
        #(DRIVE_DELAY);
        if (generation != ingress_generation) return;
      end

      // Wait while paused
      if (ingress_pause) begin
        wait (!ingress_pause || generation != ingress_generation);
        if (generation != ingress_generation) return;
      end

      // Present the beat until it is taken
      in_valid = 1'b1;
      in_data = beat;
      do begin
        @(posedge clk);
        taken = in_ready;
        #(DRIVE_DELAY);
        if (generation != ingress_generation) return;
      end while (!taken);
      in_valid = 1'b0;
      egress_idle_required = 1'b0;
      in_index++;

      // Frame by count to find the symbol ends
      if (remaining == 0 && beat[BIT_FIRST]) begin
        remaining = 96 << beat[52:51];
      end
      if (remaining > 0) begin
        remaining--;
        if (remaining == 0 && beat[BIT_EOS]) begin
          symbol++;
        end
      end
    end
    ingress_done = 1'b1;
    $display("ingress: all %0d beats of case %s sent by clk cycle %0d", in_count, case_name, clk_edges);
  endtask

  task automatic start_traffic(input int symbol_period, input bit random_gaps);
    ingress_generation++;
    ingress_done = 1'b0;
    traffic_start_edge = clk_edges;
    in_index = 0;
    out_index = 0;
    expect_traffic = 1'b1;
    symbol_end_edges.delete();
    fork
      send_traffic(ingress_generation, symbol_period, random_gaps);
    join_none
  endtask

  task automatic stop_traffic();
    ingress_generation++;
    in_valid = 1'b0;
    ingress_done = 1'b1;
    expect_traffic = 1'b0;
  endtask

  // Configuration
  task automatic configure();
    for (int slot = 0; slot < 4; slot++) begin
      csr_write_register(ADDR_PILOT_SEED0 + 16'(4 * slot), SEED_RESET);
    end
    csr_write_register(ADDR_ICI_COEF, 32'h0);
    for (int i = 0; i < cfg_count; i++) begin
      csr_write_register(cfg_words[2 * i + 1][15:0], cfg_words[2 * i + 2]);
    end
  endtask

  // Waits
  task automatic wait_fill();
    int waited;
    waited = 0;
    while (!in_ready) begin
      @(posedge clk);
      waited++;
      if (waited > FILL_TIMEOUT) begin
        fail($sformatf("in_ready still low %0d cycles after reset", FILL_TIMEOUT));
      end
    end
    if (waited > 0) begin
      $display("in_ready high %0d clk cycles after the reset pin rose", clk_edges - clk_reset_rise);
    end
    #(DRIVE_DELAY);
  endtask

  task automatic wait_egress_done();
    last_egress_edge = clk_edges;
    longest_egress_gap = 0;
    while (out_index < out_count || !ingress_done) begin
      @(posedge clk);
      if (clk_edges - last_egress_edge > egress_timeout) begin
        fail($sformatf("case %s: egress stopped at beat %0d of %0d, ingress at beat %0d of %0d",
                       case_name, out_index, out_count, in_index, in_count));
      end
    end
    repeat (EXTRA_WAIT) @(posedge clk);
    #(DRIVE_DELAY);
    $display("egress: all %0d beats of case %s received by clk cycle %0d, longest wait for a beat %0d cycles", out_count,
             case_name, clk_edges, longest_egress_gap);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_ingress_beats(input int beats);
    while (in_index < beats) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_egress_beats(input int beats);
    while (out_index < beats) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Resets
  task automatic power_up();
    $display("power-up reset of both domains");
    #(1.37);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(100.0);
    reg_rst_n = 1'b1;
    #(7.0 * clk_period);
    rst_n = 1'b1;
    wait_reg(2);
  endtask

  // Assert rst_n between two clk edges for the given width
  task automatic pulse_clk_reset(input real width);
    @(posedge clk);
    #(0.3 * clk_period);
    stop_traffic();
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // Assert reg_rst_n between two reg_clk edges for the given width
  task automatic pulse_reg_reset(input real width);
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    #(width);
    reg_rst_n = 1'b1;
  endtask

  // Wait until the ports must be quiet after a clk reset
  task automatic wait_clk_reset_entry();
    while (clk_edges - clk_reset_fall < CLK_RESET_ENTRY) begin
      @(posedge clk);
    end
    #(0.2 * clk_period);
  endtask

  // Case checks
  task automatic check_counters(input int allocations, input int symbols, input string what);
    csr_expect(ADDR_ALLOCATIONS, '1, 32'(allocations), {what, ", ALLOCATIONS"});
    csr_expect(ADDR_SYMBOLS, '1, 32'(symbols), {what, ", SYMBOLS"});
  endtask

  task automatic check_case_registers(input string what);
    logic [31:0] data;
    if (csr_count > 0) begin
      for (int i = 0; i < csr_count; i++) begin
        csr_expect(csr_words[2 * i + 1][15:0], '1, csr_words[2 * i + 2], {what, ", expected register read"});
      end
    end else begin
      csr_expect(ADDR_ERRORS, '1, 32'h0, {what, ", ERRORS"});
    end
    csr_read_register(ADDR_STATUS, data);
    if (data[STATUS_BUSY] !== 1'b0 || data[STATUS_FILL_DONE] !== 1'b1) begin
      error($sformatf("%s: STATUS 0x%08h after the traffic, expected FILL_DONE set and BUSY clear", what, data));
    end
  endtask

  task automatic check_defaults(input string what);
    for (int slot = 0; slot < 4; slot++) begin
      csr_expect(ADDR_PILOT_SEED0 + 16'(4 * slot), '1, SEED_RESET, {what, ", PILOT_SEED"});
    end
    csr_expect(ADDR_ICI_COEF, '1, 32'h0, {what, ", ICI_COEF"});
  endtask

  // Report the egress symbol rate
  // Skip the first interval, which can still hold the start-up, when the
  // case has three symbols or more.
  task automatic report_symbol_cycles();
    int first;
    longint intervals;
    longint total;
    if (symbol_end_edges.size() < 2) begin
      fail($sformatf("case %s has %0d symbols at the egress, two or more are needed for the symbol rate",
                     case_name, symbol_end_edges.size()));
    end
    first = (symbol_end_edges.size() >= 3) ? 1 : 0;
    intervals = longint'(symbol_end_edges.size()) - 1 - longint'(first);
    total = symbol_end_edges[symbol_end_edges.size() - 1] - symbol_end_edges[first];
    $display("FIGURE symbol_cycles %0d", (total + intervals / 2) / intervals);
  endtask

  // Run one case from start to end
  task automatic run_case(input string name, input int symbol_period, input bit random_gaps);
    load_case(name);
    configure();
    $display("sending case %s", name);
    start_traffic(symbol_period, random_gaps);
    wait_egress_done();
    check_counters(case_allocations, case_symbols, name);
    check_case_registers(name);
  endtask

  // Paced runs
  task automatic test_paced(input string name);
    power_up();
    wait_fill();
    load_case(name);
    configure();
    $display("sending case %s, one symbol every %0d clk cycles", name, SYMBOL_PERIOD);
    stall_cycles = 0;
    stall_check = 1'b1;
    start_traffic(SYMBOL_PERIOD, 1'b0);
    wait_egress_done();
    stall_check = 1'b0;
    if (name == "workload") begin
      report_symbol_cycles();
    end
    if (stall_cycles > 0) begin
      error({$sformatf("in_ready was low for %0d cycles while a beat waited at the nominal rate, ", stall_cycles),
             $sformatf("first at ingress beat %0d, from clk cycle %0d to %0d (%0d to %0d after the traffic started)",
                       first_stall_beat, first_stall_edge, last_stall_edge, first_stall_edge - traffic_start_edge,
                       last_stall_edge - traffic_start_edge)});
    end else begin
      $display("in_ready stayed high for every beat");
    end
    check_counters(case_allocations, case_symbols, name);
    check_case_registers(name);
  endtask

  // Plain and backpressure runs
  task automatic test_case(input string name, input bit random_flow);
    power_up();
    wait_fill();
    if (random_flow) begin
      $display("random ingress gaps and random out_ready, seed %0d, long stalls in %0d%% of out_ready bursts", seed,
               long_stall_percent);
      scale_limits(long_stall_percent);
      egress_mode = EGRESS_RANDOM;
    end
    stall_cycles = 0;
    stall_check = random_flow;
    run_case(name, 0, random_flow);
    stall_check = 1'b0;
    egress_mode = EGRESS_READY;
    if (random_flow) begin
      $display("in_ready was low for %0d cycles while a beat waited", stall_cycles);
    end
  endtask

  // Short egress stalls while the lanes write the reorder buffer
  // out_ready is held low until the ingress has backed up, so that the lanes
  // queue their allocations behind full regions, and then alternates stalls
  // of one to three cycles with ready spells of one to eight.
  task automatic test_short_stalls(input string name);
    longint held;
    int waiting;
    power_up();
    wait_fill();
    load_case(name);
    configure();
    $display("sending case %s with out_ready low until the ingress backs up, then stalls of 1 to 3 cycles", name);
    egress_mode = EGRESS_STALL;
    start_traffic(0, 1'b0);
    held = 0;
    waiting = 0;
    while (!ingress_done && waiting < BACKUP_CYCLES && held < HOLD_LIMIT) begin
      @(posedge clk);
      waiting = (in_valid && !in_ready) ? waiting + 1 : 0;
      held++;
    end
    #(DRIVE_DELAY);
    $display("out_ready released after %0d cycles, ingress at beat %0d of %0d", held, in_index, in_count);
    last_egress_edge = clk_edges;
    egress_mode = EGRESS_SHORT;
    wait_egress_done();
    egress_mode = EGRESS_READY;
    check_counters(case_allocations, case_symbols, name);
    check_case_registers(name);
  endtask

  // Register port run
  task automatic test_registers();
    logic [31:0] data;
    logic [15:0] holes [8];
    logic [31:0] patterns [4];
    holes = '{16'h0008, 16'h000C, 16'h0024, 16'h002C, 16'h003C, 16'h0040, 16'h8010, 16'hFFFC};
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0000};
    power_up();

    // Check the reset values before the fill ends
    $display("registers: reset values");
    csr_read_register(ADDR_STATUS, data);
    if (data[STATUS_BUSY] !== 1'b0 || data[31:3] !== '0) begin
      error($sformatf("STATUS 0x%08h right after reset, expected BUSY and the unused bits clear", data));
    end

    // Check FILL_DONE clear unless the fill ended around the read
    wait_clk(50);
    if (in_ready) begin
      $display("FILL_DONE before the fill not checked: the fill ended within 50 cycles of the read");
    end else if (data[STATUS_FILL_DONE] !== 1'b0) begin
      error($sformatf("STATUS 0x%08h before the fill ended, expected FILL_DONE clear", data));
    end
    csr_expect(ADDR_ID, '1, ID_VALUE, "ID");
    check_defaults("reset value");
    check_counters(0, 0, "reset value");
    csr_expect(ADDR_ERRORS, '1, 32'h0, "reset value, ERRORS");
    wait_fill();
    csr_expect(ADDR_STATUS, 32'h0000_0005, 32'h0000_0001, "STATUS after the fill");

    // Clear CLK_RESET by writing one
    $display("registers: STATUS write-one-to-clear");
    csr_write_register(ADDR_STATUS, 32'hFFFF_FFF9);
    csr_read_register(ADDR_STATUS, data);
    $display("STATUS 0x%08h after writing 0 to CLK_RESET", data);
    csr_write_register(ADDR_STATUS, 32'h0000_0002);
    csr_expect(ADDR_STATUS, '1, 32'h0000_0001, "STATUS after clearing CLK_RESET");

    // Write every pattern to every RW register, each with its own value
    $display("registers: read and write patterns");
    foreach (patterns[p]) begin
      for (int slot = 0; slot < 4; slot++) begin
        csr_write_register(ADDR_PILOT_SEED0 + 16'(4 * slot), patterns[p] ^ 32'(slot * 32'h1111_1111));
      end
      csr_write_register(ADDR_ICI_COEF, ~patterns[p]);
      for (int slot = 0; slot < 4; slot++) begin
        csr_expect(ADDR_PILOT_SEED0 + 16'(4 * slot), '1, (patterns[p] ^ 32'(slot * 32'h1111_1111)) & SEED_MASK,
                   "PILOT_SEED pattern");
      end
      csr_expect(ADDR_ICI_COEF, '1, ~patterns[p], "ICI_COEF pattern");
    end

    // Ignore the low address bits
    $display("registers: byte offsets within a register");
    csr_write_register(ADDR_PILOT_SEED0 + 16'h3, 32'h0000_1234);
    csr_expect(ADDR_PILOT_SEED0 + 16'h1, '1, 32'h0000_1234, "PILOT_SEED0 through offset 1");
    csr_write_register(ADDR_ICI_COEF + 16'h2, 32'h1357_9BDF);
    csr_expect(ADDR_ICI_COEF + 16'h3, '1, 32'h1357_9BDF, "ICI_COEF through offset 3");

    // Write outside the map and to read-only registers
    $display("registers: addresses outside the map and read-only registers");
    foreach (holes[h]) begin
      csr_write_register(holes[h], 32'hFFFF_FFFF);
      csr_expect(holes[h], '1, 32'h0, "address outside the map");
    end
    csr_write_register(ADDR_ID, 32'h0);
    csr_write_register(ADDR_ALLOCATIONS, 32'hFFFF_FFFF);
    csr_write_register(ADDR_SYMBOLS, 32'hFFFF_FFFF);
    csr_write_register(ADDR_ERRORS, 32'hFFFF_FFFF);
    csr_expect(ADDR_ID, '1, ID_VALUE, "ID after a write");
    check_counters(0, 0, "counters after a write");
    csr_expect(ADDR_ERRORS, '1, 32'h0, "ERRORS after a write");
    csr_expect(ADDR_PILOT_SEED0, '1, 32'h0000_1234, "PILOT_SEED0 after writes outside the map");
    csr_expect(ADDR_PILOT_SEED0 + 16'h4, '1, 32'h0000_1111, "PILOT_SEED1 after writes outside the map");
    csr_expect(ADDR_ICI_COEF, '1, 32'h1357_9BDF, "ICI_COEF after writes outside the map");
    csr_expect(ADDR_STATUS, '1, 32'h0000_0001, "STATUS after writes outside the map");

    // Read BUSY while an allocation is in the design
    $display("registers: BUSY during traffic");
    load_case("short");
    configure();
    start_traffic(0, 1'b0);
    wait_ingress_beats(1);
    csr_read_register(ADDR_STATUS, data);
    if (out_index < out_count && data[STATUS_BUSY] !== 1'b1) begin
      error($sformatf("STATUS 0x%08h while an allocation is in the design, expected BUSY set", data));
    end
    wait_egress_done();
    check_counters(case_allocations, case_symbols, "short");
    check_case_registers("short");
  endtask

  // Reset run steps

  // Report whether the waiting ingress beat went in the first cycle
  task automatic report_first_ingress_cycle(input string what);
    int index_before;
    index_before = in_index;
    @(posedge clk);
    #(0.1);
    if (in_index == index_before + 1) begin
      $display("ingress beat taken in the first cycle after %s", what);
    end else begin
      $display("ingress beat not taken in the first cycle after %s (in_ready low)", what);
    end
  endtask

  // Check that the waiting egress beat went in the first cycle
  task automatic check_first_egress_cycle(input string what);
    int index_before;
    index_before = out_index;
    @(posedge clk);
    #(0.1);
    if (out_index != index_before + 1) begin
      error($sformatf("no egress transfer in the first cycle after %s", what));
    end else begin
      $display("egress beat taken in the first cycle after %s", what);
    end
  endtask

  // Send the short case from the first cycle after a clk reset
  task automatic restart_after_clk_reset(input string what);
    logic [31:0] data;
    wait_clk_reset_entry();
    wait (rst_n);
    $display("%s: short case presented in the first cycle after the reset", what);
    start_traffic(0, 1'b0);

    // Read STATUS in the first reg_clk cycle after the reset
    csr_read_register(ADDR_STATUS, data);
    if (data[STATUS_CLK_RESET] !== 1'b1) begin
      error($sformatf("%s: STATUS 0x%08h after a clk reset, expected CLK_RESET set", what, data));
    end
    wait_egress_done();
    check_counters(case_allocations, case_symbols, what);
    check_case_registers(what);
    check_defaults(what);
  endtask

  // Assert rst_n at a set cycle of the sizes case, then send the case again
  // The cycle counts from the start of the traffic, which runs without gaps
  // into a ready egress, so the design's timing repeats exactly.
  task automatic clk_reset_in_sizes(input longint cycle, input string what);
    load_case("sizes");
    configure();
    start_traffic(0, 1'b0);
    while (clk_edges < traffic_start_edge + cycle - 1) begin
      @(posedge clk);
    end
    $display("resets: rst_n %s, %0d cycles into the sizes case, at ingress beat %0d and egress beat %0d", what, cycle,
             in_index, out_index);
    pulse_clk_reset(20.0 * clk_period);
    wait_clk_reset_entry();
    wait (rst_n);
    wait_fill();
    run_case("sizes", 0, 1'b0);
  endtask

  // Assert rst_n at one phase of a register access
  task automatic clk_reset_during_access(input int step, input bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit completed;
    real delay;
    real width;
    string access;
    string outcome;
    access = write ? "write" : "read";
    old_value = 32'hC3A5_0000 | 32'(step);
    new_value = 32'h5A3C_0000 | 32'(step);
    delay = 3.7 * real'(step) + 0.37;
    width = (step % 3 == 0) ? 0.05 : 25.0;
    csr_write_register(ADDR_ICI_COEF, old_value);
    @(posedge reg_clk);
    fork
      csr_access(write, ADDR_ICI_COEF, new_value, data, completed);
      begin
        #(delay);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
      end
    join
    if (!write && data !== old_value && data !== 32'h0) begin
      error($sformatf("read across rst_n at %.2f ns returned 0x%08h, neither 0x%08h nor the reset value",
                      delay, data, old_value));
    end
    if (write) begin
      csr_read_register(ADDR_ICI_COEF, data);
      if (data !== new_value && data !== 32'h0) begin
        error($sformatf("write across rst_n at %.2f ns left 0x%08h, neither 0x%08h nor the reset value",
                        delay, data, new_value));
      end
    end
    outcome = (data == 32'h0) ? "the reset value" : ((data == old_value) ? "the old value" : "the new value");
    $display("rst_n %.2f ns into a %s, %.2f ns wide: ICI_COEF holds %s", delay, access, width, outcome);
  endtask

  // Track the last clk edge
  realtime clk_rise_time = 0.0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  // Wait for a reg_clk edge in the given eighth of a clk period
  // The two clocks drift by 0.59 ns a reg_clk cycle at the nominal period, so a
  // few edges reach every eighth. A period that divides 10 ns never drifts.
  task automatic wait_reg_phase(input int phase);
    int bin;
    for (int edges = 0; edges < PHASE_SEARCH_LIMIT; edges++) begin
      @(posedge reg_clk);
      bin = int'($floor(($realtime - clk_rise_time) / clk_period * real'(SWEEP_PHASES)));
      if (bin == phase) begin
        return;
      end
    end
    fail($sformatf("no reg_clk edge in eighth %0d of the clk period within %0d edges, the sweep cannot place its resets",
                   phase, PHASE_SEARCH_LIMIT));
  endtask

  // Assert the shortest rst_n pulse at one offset into a read, at one clock phase
  // The offset counts from the second reg_clk edge after csr_req rises, where
  // the bridge raises its request to clk. The clk side acknowledges about
  // three clk cycles later, and the acknowledge returns over three reg_clk edges.
  task automatic clk_reset_after_read(input int step, input int phase, output bit reset_value, output bit fired);
    logic [31:0] old_value;
    logic [31:0] data;
    bit completed;
    real offset;
    int errors_before;
    old_value = 32'hB4D2_0000 | 32'(step << 4) | 32'(phase);
    offset = SWEEP_START + SWEEP_STEP * real'(step);
    csr_write_register(ADDR_ICI_COEF, old_value);
    errors_before = error_count;
    wait_reg_phase(phase);
    fork
      csr_access(1'b0, ADDR_ICI_COEF, '0, data, completed);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #(offset);
        rst_n = 1'b0;
        #(0.05);
        rst_n = 1'b1;
      end
    join
    if (!completed) begin
      error($sformatf("read with rst_n %.2f ns in, phase %0d, not completed", offset, phase));
    end else if (data !== old_value && data !== 32'h0) begin
      error($sformatf("read with rst_n %.2f ns in, phase %0d, returned 0x%08h, neither 0x%08h nor the reset value",
                      offset, phase, data, old_value));
    end
    reset_value = (data == 32'h0);
    fired = (error_count != errors_before);
  endtask

  // Sweep the shortest rst_n pulse across a read's acknowledge
  task automatic sweep_clk_reset_across_read();
    int reset_values;
    bit reset_value;
    bit fired;
    string fired_phases;
    real offset;
    $display("resets: shortest rst_n pulse %.2f to %.2f ns into a read, %0d clk phases each", SWEEP_START,
             SWEEP_START + SWEEP_STEP * real'(SWEEP_OFFSETS - 1), SWEEP_PHASES);
    for (int step = 0; step < SWEEP_OFFSETS; step++) begin
      reset_values = 0;
      fired_phases = "";
      offset = SWEEP_START + SWEEP_STEP * real'(step);
      for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
        clk_reset_after_read(step, phase, reset_value, fired);
        reset_values += int'(reset_value);
        if (fired) begin
          fired_phases = {fired_phases, $sformatf(" %0d", phase)};
        end
      end
      $display("rst_n %.2f ns into a read: the old value at %0d phases, the reset value at %0d%s", offset,
               SWEEP_PHASES - reset_values, reset_values,
               fired_phases == "" ? "" : {", errors at phases", fired_phases});
    end

    // Report the crossing check
    if (bridge_check_bound) begin
      $display("read crossing: %0d captures checked, closest change of the read data %.3f ns before a capture",
               bridge_captures, bridge_closest);
    end else if ($test$plusargs("require_bridge_check")) begin
      error("the read crossing check is required but not bound into the bridge");
    end else begin
      $display("read crossing check not in this build, returned values checked only");
    end
  endtask

  // Assert reg_rst_n at one phase of a register access
  task automatic reg_reset_during_access(input int step, input bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit completed;
    real delay;
    real width;
    string access;
    string outcome;
    access = write ? "write" : "read";
    old_value = 32'h96E1_0000 | 32'(step);
    new_value = 32'h691E_0000 | 32'(step);
    delay = 3.7 * real'(step) + 0.41;
    width = (step % 3 == 0) ? 0.05 : 25.0;
    csr_write_register(ADDR_ICI_COEF, old_value);
    csr_write_register(ADDR_PILOT_SEED0 + 16'h8, 32'h0000_2AD5);
    @(posedge reg_clk);
    fork
      csr_access(write, write ? ADDR_ICI_COEF : ADDR_PILOT_SEED0 + 16'h8, new_value, data, completed);
      begin
        #(delay);
        pulse_reg_reset(width);
      end
    join

    // Read another register in the first cycle after the reset
    wait (reg_rst_n);
    csr_read_register(ADDR_ICI_COEF, data);
    if (!write && data !== old_value) begin
      error($sformatf("read after reg_rst_n at %.2f ns returned 0x%08h, expected 0x%08h", delay, data, old_value));
    end
    if (write && data !== old_value && data !== new_value) begin
      error($sformatf("write across reg_rst_n at %.2f ns left 0x%08h, expected 0x%08h or 0x%08h",
                      delay, data, old_value, new_value));
    end
    outcome = (data == old_value) ? "the old value" : "the new value";
    $display("reg_rst_n %.2f ns into a %s, %.2f ns wide: request %s, ICI_COEF then holds %s", delay, access, width,
             completed ? "completed" : "abandoned", outcome);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    power_up();
    wait_fill();
    csr_write_register(ADDR_STATUS, 32'h0000_0002);
    csr_expect(ADDR_STATUS, '1, 32'h0000_0001, "STATUS after clearing CLK_RESET");
    load_case("short");
    if (cfg_count != 0) begin
      fail("the short case must use the reset configuration, because the bench sends it in the first cycle after a clk reset");
    end

    // Assert rst_n alone in mid-ingress
    $display("resets: rst_n alone in mid-ingress, 40 cycles");
    start_traffic(0, 1'b0);
    wait_ingress_beats(in_count / 2);
    pulse_clk_reset(40.0 * clk_period);
    restart_after_clk_reset("rst_n in mid-ingress");

    // Assert the shortest rst_n pulse in mid-egress
    $display("resets: shortest rst_n pulse in mid-egress");
    configure();
    start_traffic(0, 1'b0);
    wait_egress_beats(out_count / 2);
    pulse_clk_reset(0.05);
    restart_after_clk_reset("shortest rst_n pulse in mid-egress");

    // Assert rst_n in lane 2's first despreading pass of the sizes case, and
    // around the edge at which it passes its last unload beat
    for (int step = 0; step < DESPREAD_RESETS; step++) begin
      clk_reset_in_sizes(LANE2_DESPREAD_CYCLE + DESPREAD_RESET_STEP * step, "in lane 2's despreading pass");
    end
    for (int step = 0; step < UNLOAD_RESETS; step++) begin
      clk_reset_in_sizes(LANE2_LAST_UNLOAD_CYCLE - LANE_RESET_DELAY - 1 + step, "at lane 2's last unload beat");
    end
    load_case("short");

    // Assert rst_n at each phase of a register access
    $display("resets: rst_n at each phase of a register read and write");
    for (int step = 0; step < 36; step++) begin
      clk_reset_during_access(step, step[0]);
    end
    csr_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS after the rst_n sweep");
    sweep_clk_reset_across_read();

    // Assert reg_rst_n at each phase of a register access
    $display("resets: reg_rst_n at each phase of a register read and write");
    for (int step = 0; step < 36; step++) begin
      reg_reset_during_access(step, step[0]);
    end
    csr_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0000, "STATUS after reg_rst_n, CLK_RESET cleared");
    csr_expect(ADDR_PILOT_SEED0 + 16'h8, '1, 32'h0000_2AD5, "PILOT_SEED2 kept through reg_rst_n");

    // Assert reg_rst_n alone in mid-ingress and in mid-egress
    $display("resets: reg_rst_n alone in mid-ingress");
    configure();
    start_traffic(0, 1'b0);
    wait_ingress_beats(in_count / 2);
    ingress_pause = 1'b1;
    @(posedge reg_clk);
    #(1.3);
    pulse_reg_reset(30.0);
    ingress_pause = 1'b0;
    fork
      report_first_ingress_cycle("reg_rst_n");
    join_none
    csr_read_register(ADDR_ICI_COEF, data);
    if (data !== 32'h0) begin
      error($sformatf("ICI_COEF 0x%08h after reg_rst_n, expected the configured 0", data));
    end
    $display("resets: reg_rst_n alone in mid-egress");
    wait_egress_beats(out_count / 2);
    egress_mode = EGRESS_STALL;
    @(posedge clk);
    wait (out_valid);
    #(1.3);
    pulse_reg_reset(30.0);
    egress_mode = EGRESS_READY;
    fork
      check_first_egress_cycle("reg_rst_n");
    join_none
    csr_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0001, "STATUS in the first cycle after reg_rst_n");
    wait_egress_done();
    check_counters(case_allocations, case_symbols, "traffic across reg_rst_n");
    check_case_registers("traffic across reg_rst_n");

    // Assert rst_n, then reprogram from the sticky bit
    $display("resets: rst_n alone, then CLK_RESET and reprogramming");
    for (int slot = 0; slot < 4; slot++) begin
      csr_write_register(ADDR_PILOT_SEED0 + 16'(4 * slot), 32'h0000_4321 + 32'(slot));
    end
    csr_write_register(ADDR_ICI_COEF, 32'h7F80_017F);
    pulse_clk_reset(20.0 * clk_period);
    wait_clk_reset_entry();
    wait (rst_n);
    csr_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "CLK_RESET after rst_n");
    csr_write_register(ADDR_STATUS, 32'hFFFF_FFF9);
    csr_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "CLK_RESET after writing 0 to it");
    csr_write_register(ADDR_STATUS, 32'h0000_0002);
    csr_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0000, "CLK_RESET after clearing");
    check_defaults("after rst_n");
    check_counters(0, 0, "after rst_n");
    csr_expect(ADDR_ERRORS, '1, 32'h0, "ERRORS after rst_n");
    wait_fill();
    run_case("malformed", 0, 1'b0);
  endtask

  // Split the first name off a comma-separated list
  function automatic string take_name(inout string names);
    string name;
    for (int i = 0; i < names.len(); i++) begin
      if (names[i] == ",") begin
        name = names.substr(0, i - 1);
        names = names.substr(i + 1, names.len() - 1);
        return name;
      end
    end
    name = names;
    names = "";
    return name;
  endfunction

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stalls=%d", long_stall_percent));
    void'($value$plusargs("short_stalls=%s", short_stall_case));
    void'($value$plusargs("cases=%s", cases_folder));
    if (cases_folder.len() > 0 && cases_folder[cases_folder.len() - 1] != "/") begin
      cases_folder = {cases_folder, "/"};
    end
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("test %s, seed %0d, clk period %.3f ns, reg_clk period %.3f ns", test_name, seed, clk_period,
             2.0 * REG_HALF_PERIOD);

    case (test_name)
      "workload": test_paced("workload");
      "late_early": begin
        test_paced("late_early");
        test_paced("single_slot");
      end
      "single_slot": test_paced("single_slot");
      "sizes": begin
        test_case("sizes", 1'b0);
        test_case("orders", 1'b0);
      end
      "growth": test_case("growth", 1'b0);
      "malformed": test_case("malformed", 1'b0);
      "short": test_case("short", 1'b0);
      "slots": test_case("slots", 1'b0);
      "levels": test_case("levels", 1'b0);
      "backpressure": test_case(case_override != "" ? case_override : "sizes", 1'b1);
      "short_stalls": test_short_stalls(case_override != "" ? case_override : "sizes");
      "registers": test_registers();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Add the short stall phases to any run, one per listed case
    while (short_stall_case != "" && !failed) begin
      test_short_stalls(take_name(short_stall_case));
    end

    $display("%0d register accesses, %0d clk cycles", csr_access_count, clk_edges);
    if (error_count > 0) begin
      fail($sformatf("%0d errors", error_count));
    end else if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
