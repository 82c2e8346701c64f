// Soapstone-PNC top level

module pnc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic                  clk_rst_sync_n;
  logic                  reg_rst_sync_n;
  logic [1:0]            lane_reset_stage_n;
  logic                  lane_rst_n;
  logic                  top_reset_stage_n;
  logic                  ingress_rst_n;
  logic                  egress_rst_n;
  logic                  control_rst_n;

  logic [3:0]            fill_done_q;
  logic                  lanes_ready;

  logic                  stream_valid;
  logic                  stream_ready;
  logic [64:0]           stream_data;
  logic [3:0]            stream_lane;
  logic [3:0]            lane_stage_ready;

  logic [3:0]            lane_in_valid;
  logic [3:0]            lane_in_ready;
  logic [3:0][63:0]      lane_in_data;
  logic [3:0]            lane_in_pilot;
  logic [3:0]            lane_out_valid;
  logic [3:0]            lane_out_ready;
  logic [3:0][63:0]      lane_out_data;
  logic [3:0][31:0]      lane_ici;
  logic [3:0]            lane_fill_done;

  logic [3:0]            beat_valid;
  logic [3:0]            beat_ready;
  logic [3:0][56:0]      beat_data;

  logic                  start;
  logic [1:0]            start_slot;
  logic [1:0]            start_size;
  logic [31:0]           start_ici;
  logic                  start_ready;
  logic                  order_break;
  logic [1:0]            start_lane;
  logic                  close;
  logic                  head_valid;
  logic                  head_parity;
  logic                  head_closed;
  logic [3:0]            head_mask;
  logic [3:0][1:0]       head_sizes;
  logic [3:0][1:0]       head_slots;
  logic                  head_pop;
  logic [3:0]            alloc_valid;
  logic [3:0]            alloc_parity;
  logic [3:0][1:0]       alloc_size;
  logic [3:0]            alloc_pop;

  logic                  access;
  logic                  access_write;
  logic [13:0]           access_word;
  logic [31:0]           access_write_data;
  logic [31:0]           access_read_data;
  logic [3:0][14:0]      seeds;
  logic [31:0]           ici_coef;

  logic                  allocation_event;
  logic                  symbol_event;
  logic                  dropped_event;
  logic                  framing_event;
  logic                  order_event;
  logic                  header_event;
  logic                  ingress_busy;
  logic                  scheduler_busy;
  logic                  egress_busy;
  logic                  design_busy;

  // Synchronize both resets; the clk reset is held 64 cycles to outlast a register read in flight
  reset_synchronizer #(
    .HOLD_WIDTH (6)
  ) u_clk_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (clk_rst_sync_n)
  );

  reset_synchronizer #(
    .HOLD_WIDTH (4)
  ) u_reg_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .rst_n       (reg_rst_sync_n)
  );

  // Stage the clk reset: two stages to the lanes, which add two of their own, and four to the top,
  // so that both leave reset on the same edge. Every stage clears at the first edge after the pin falls,
  // and the registers behind the stages, the ports' ready and valid among them, at the second.
  always_ff @(posedge clk) begin
    if (!clk_rst_sync_n) begin
      lane_reset_stage_n <= '0;
      top_reset_stage_n  <= 1'b0;
      ingress_rst_n      <= 1'b0;
      egress_rst_n       <= 1'b0;
      control_rst_n      <= 1'b0;
    end else begin
      lane_reset_stage_n <= {lane_reset_stage_n[0], 1'b1};
      top_reset_stage_n  <= lane_reset_stage_n[1];
      ingress_rst_n      <= top_reset_stage_n;
      egress_rst_n       <= top_reset_stage_n;
      control_rst_n      <= top_reset_stage_n;
    end
  end

  assign lane_rst_n = lane_reset_stage_n[1];

  // Open ingress once every lane has filled its twiddle table
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      fill_done_q <= '0;
      lanes_ready <= 1'b0;
    end else begin
      fill_done_q <= lane_fill_done;
      lanes_ready <= &fill_done_q;
    end
  end

  // Hold each lane's ICI_COEF from the header routed to it
  // The lane copies it when it takes that header, and no later header can reach the lane before then,
  // because the header's allocation is longer than the buffers between here and the lane.
  always_ff @(posedge clk) begin
    if (start) begin
      lane_ici[start_lane] <= start_ici;
    end
  end

  // Ingress distributor, west
  ingress_distributor u_ingress (
    .clk              (clk),
    .rst_n            (ingress_rst_n),
    .lanes_ready      (lanes_ready),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .seeds            (seeds),
    .ici_coef         (ici_coef),
    .start            (start),
    .start_slot       (start_slot),
    .start_size       (start_size),
    .start_ici        (start_ici),
    .start_ready      (start_ready),
    .order_break      (order_break),
    .start_lane       (start_lane),
    .close            (close),
    .out_valid        (stream_valid),
    .out_ready        (stream_ready),
    .out_data         (stream_data),
    .out_lane         (stream_lane),
    .allocation_event (allocation_event),
    .dropped_event    (dropped_event),
    .framing_event    (framing_event),
    .order_event      (order_event),
    .header_event     (header_event),
    .busy             (ingress_busy)
  );

  assign stream_ready = |(stream_lane & lane_stage_ready);

  // Lane 0
  skid_buffer #(
    .WIDTH (65)
  ) u_lane0_ingress (
    .clk       (clk),
    .rst_n     (ingress_rst_n),
    .accept    (1'b1),
    .in_valid  (stream_valid && stream_lane[0]),
    .in_ready  (lane_stage_ready[0]),
    .in_data   (stream_data),
    .out_valid (lane_in_valid[0]),
    .out_ready (lane_in_ready[0]),
    .out_data  ({lane_in_pilot[0], lane_in_data[0]})
  );

  pnc_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .in_valid      (lane_in_valid[0]),
    .in_ready      (lane_in_ready[0]),
    .in_data       (lane_in_data[0]),
    .in_pilot      (lane_in_pilot[0]),
    .out_valid     (lane_out_valid[0]),
    .out_ready     (lane_out_ready[0]),
    .out_data      (lane_out_data[0]),
    .csr_ici       (lane_ici[0]),
    .csr_fill_done (lane_fill_done[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  skid_buffer #(
    .WIDTH (57)
  ) u_lane0_egress (
    .clk       (clk),
    .rst_n     (egress_rst_n),
    .accept    (1'b1),
    .in_valid  (lane_out_valid[0]),
    .in_ready  (lane_out_ready[0]),
    .in_data   ({lane_out_data[0][63:55], lane_out_data[0][47:0]}),
    .out_valid (beat_valid[0]),
    .out_ready (beat_ready[0]),
    .out_data  (beat_data[0])
  );

  // Lane 1
  skid_buffer #(
    .WIDTH (65)
  ) u_lane1_ingress (
    .clk       (clk),
    .rst_n     (ingress_rst_n),
    .accept    (1'b1),
    .in_valid  (stream_valid && stream_lane[1]),
    .in_ready  (lane_stage_ready[1]),
    .in_data   (stream_data),
    .out_valid (lane_in_valid[1]),
    .out_ready (lane_in_ready[1]),
    .out_data  ({lane_in_pilot[1], lane_in_data[1]})
  );

  pnc_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .in_valid      (lane_in_valid[1]),
    .in_ready      (lane_in_ready[1]),
    .in_data       (lane_in_data[1]),
    .in_pilot      (lane_in_pilot[1]),
    .out_valid     (lane_out_valid[1]),
    .out_ready     (lane_out_ready[1]),
    .out_data      (lane_out_data[1]),
    .csr_ici       (lane_ici[1]),
    .csr_fill_done (lane_fill_done[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  skid_buffer #(
    .WIDTH (57)
  ) u_lane1_egress (
    .clk       (clk),
    .rst_n     (egress_rst_n),
    .accept    (1'b1),
    .in_valid  (lane_out_valid[1]),
    .in_ready  (lane_out_ready[1]),
    .in_data   ({lane_out_data[1][63:55], lane_out_data[1][47:0]}),
    .out_valid (beat_valid[1]),
    .out_ready (beat_ready[1]),
    .out_data  (beat_data[1])
  );

  // Lane 2
  skid_buffer #(
    .WIDTH (65)
  ) u_lane2_ingress (
    .clk       (clk),
    .rst_n     (ingress_rst_n),
    .accept    (1'b1),
    .in_valid  (stream_valid && stream_lane[2]),
    .in_ready  (lane_stage_ready[2]),
    .in_data   (stream_data),
    .out_valid (lane_in_valid[2]),
    .out_ready (lane_in_ready[2]),
    .out_data  ({lane_in_pilot[2], lane_in_data[2]})
  );

  pnc_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .in_valid      (lane_in_valid[2]),
    .in_ready      (lane_in_ready[2]),
    .in_data       (lane_in_data[2]),
    .in_pilot      (lane_in_pilot[2]),
    .out_valid     (lane_out_valid[2]),
    .out_ready     (lane_out_ready[2]),
    .out_data      (lane_out_data[2]),
    .csr_ici       (lane_ici[2]),
    .csr_fill_done (lane_fill_done[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  skid_buffer #(
    .WIDTH (57)
  ) u_lane2_egress (
    .clk       (clk),
    .rst_n     (egress_rst_n),
    .accept    (1'b1),
    .in_valid  (lane_out_valid[2]),
    .in_ready  (lane_out_ready[2]),
    .in_data   ({lane_out_data[2][63:55], lane_out_data[2][47:0]}),
    .out_valid (beat_valid[2]),
    .out_ready (beat_ready[2]),
    .out_data  (beat_data[2])
  );

  // Lane 3
  skid_buffer #(
    .WIDTH (65)
  ) u_lane3_ingress (
    .clk       (clk),
    .rst_n     (ingress_rst_n),
    .accept    (1'b1),
    .in_valid  (stream_valid && stream_lane[3]),
    .in_ready  (lane_stage_ready[3]),
    .in_data   (stream_data),
    .out_valid (lane_in_valid[3]),
    .out_ready (lane_in_ready[3]),
    .out_data  ({lane_in_pilot[3], lane_in_data[3]})
  );

  pnc_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .in_valid      (lane_in_valid[3]),
    .in_ready      (lane_in_ready[3]),
    .in_data       (lane_in_data[3]),
    .in_pilot      (lane_in_pilot[3]),
    .out_valid     (lane_out_valid[3]),
    .out_ready     (lane_out_ready[3]),
    .out_data      (lane_out_data[3]),
    .csr_ici       (lane_ici[3]),
    .csr_fill_done (lane_fill_done[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  skid_buffer #(
    .WIDTH (57)
  ) u_lane3_egress (
    .clk       (clk),
    .rst_n     (egress_rst_n),
    .accept    (1'b1),
    .in_valid  (lane_out_valid[3]),
    .in_ready  (lane_out_ready[3]),
    .in_data   ({lane_out_data[3][63:55], lane_out_data[3][47:0]}),
    .out_valid (beat_valid[3]),
    .out_ready (beat_ready[3]),
    .out_data  (beat_data[3])
  );

  // Symbol scheduler
  symbol_scheduler u_scheduler (
    .clk         (clk),
    .rst_n       (control_rst_n),
    .start       (start),
    .start_slot  (start_slot),
    .start_size  (start_size),
    .start_ready (start_ready),
    .order_break (order_break),
    .start_lane  (start_lane),
    .close       (close),
    .head_valid  (head_valid),
    .head_parity (head_parity),
    .head_closed (head_closed),
    .head_mask   (head_mask),
    .head_sizes  (head_sizes),
    .head_slots  (head_slots),
    .head_pop    (head_pop),
    .lane_valid  (alloc_valid),
    .lane_parity (alloc_parity),
    .lane_size   (alloc_size),
    .lane_pop    (alloc_pop),
    .busy        (scheduler_busy)
  );

  // Egress reorder buffer, east
  reorder_buffer u_reorder (
    .clk          (clk),
    .rst_n        (egress_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .alloc_valid  (alloc_valid),
    .alloc_parity (alloc_parity),
    .alloc_size   (alloc_size),
    .alloc_pop    (alloc_pop),
    .head_valid   (head_valid),
    .head_parity  (head_parity),
    .head_closed  (head_closed),
    .head_mask    (head_mask),
    .head_sizes   (head_sizes),
    .head_slots   (head_slots),
    .head_pop     (head_pop),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .symbol_event (symbol_event),
    .busy         (egress_busy)
  );

  // Register port, south
  register_bridge u_bridge (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_sync_n),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .clk        (clk),
    .rst_n      (control_rst_n),
    .access     (access),
    .write      (access_write),
    .word       (access_word),
    .write_data (access_write_data),
    .read_data  (access_read_data)
  );

  // Collect BUSY
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      design_busy <= 1'b0;
    end else begin
      design_busy <= ingress_busy || scheduler_busy || egress_busy;
    end
  end

  register_file u_registers (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .access           (access),
    .write            (access_write),
    .word             (access_word),
    .write_data       (access_write_data),
    .read_data        (access_read_data),
    .fill_done        (lanes_ready),
    .busy             (design_busy),
    .allocation_event (allocation_event),
    .symbol_event     (symbol_event),
    .dropped_event    (dropped_event),
    .framing_event    (framing_event),
    .order_event      (order_event),
    .header_event     (header_event),
    .seeds            (seeds),
    .ici_coef         (ici_coef)
  );

  // Top chains are stitched after placement
  assign scan_out[19:16] = '0;

endmodule
