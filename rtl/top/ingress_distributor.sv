// Ingress distributor

module ingress_distributor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lanes_ready,

  // Ingress port
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_data,

  // Pilot seeds and ICI taps from the register file
  input  logic [3:0][14:0] seeds,
  input  logic [31:0]      ici_coef,

  // Symbol scheduler
  output logic             start,
  output logic [1:0]       start_slot,
  output logic [1:0]       start_size,
  output logic [31:0]      start_ici,
  input  logic             start_ready,
  input  logic             order_break,
  input  logic [1:0]       start_lane,
  output logic             close,

  // Beats towards the lanes, with the pilot bit above the beat
  output logic             out_valid,
  input  logic             out_ready,
  output logic [64:0]      out_data,
  output logic [3:0]       out_lane,

  // Event counts
  output logic             allocation_event,
  output logic             dropped_event,
  output logic             framing_event,
  output logic             order_event,
  output logic             header_event,
  output logic             busy
);

  logic        head_valid;
  logic        head_ready;
  logic [63:0] head_data;
  logic [14:0] head_seed;
  logic [31:0] head_ici;

  logic        in_allocation;
  logic        dropping;
  logic [9:0]  beat_count;
  logic [1:0]  size_code;
  logic [1:0]  lane;

  logic        first;
  logic        last;
  logic        eos;
  logic [1:0]  header_size;
  logic [1:0]  header_slot;
  logic [1:0]  header_groups;
  logic        header_reserved;
  logic        header_bad;
  logic        starting;
  logic        start_route;
  logic        start_drop;
  logic        stray;
  logic        routing;
  logic [9:0]  last_index;
  logic        final_beat;
  logic        framing_fault;
  logic        stream_valid;
  logic        stream_ready;
  logic        take;
  logic [1:0]  beat_lane;
  logic        pilot;
  logic [63:0] beat;

  // Register the port
  // Each beat takes the seed of its slot and ICI_COEF with it, so that an allocation keeps the values that held
  // when its FIRST beat was accepted, however long it waits here for a lane or for the symbol table.
  skid_buffer #(
    .WIDTH (111)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .accept    (lanes_ready),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({ici_coef, seeds[in_data[54:53]], in_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_ici, head_seed, head_data})
  );

  // Decode markers and header
  assign first           = head_data[48];
  assign last            = head_data[49];
  assign eos             = head_data[50];
  assign header_size     = head_data[52:51];
  assign header_slot     = head_data[54:53];
  assign header_groups   = head_data[61:60];
  assign header_reserved = head_data[63];
  assign header_bad      = (header_groups == 2'd3) || header_reserved;

  // Classify the head beat
  assign starting    = !in_allocation;
  assign start_route = starting && first && !header_bad;
  assign start_drop  = starting && first && header_bad;
  assign stray       = starting && !first;
  assign routing     = start_route || (in_allocation && !dropping);

  // Frame by count
  always_comb begin
    case (size_code)
      2'd0:    last_index = 10'd95;
      2'd1:    last_index = 10'd191;
      2'd2:    last_index = 10'd383;
      default: last_index = 10'd767;
    endcase
  end

  assign final_beat    = in_allocation && (beat_count == last_index);
  assign framing_fault = (first && !starting) || (last != final_beat);

  // Route or drop the head beat
  assign stream_valid = head_valid && routing && (!start_route || start_ready);
  assign head_ready   = routing ? (stream_ready && (!start_route || start_ready)) : 1'b1;
  assign take         = head_valid && head_ready;

  // Tell the scheduler
  assign start      = take && start_route;
  assign start_slot = header_slot;
  assign start_size = header_size;
  assign start_ici  = head_ici;
  assign close      = take && final_beat && !dropping && eos;

  // Send the beat to its allocation's lane, which the scheduler gives in arrival order at the header
  assign beat_lane = starting ? start_lane : lane;

  // Generate pilot bits from the seed that the header brought
  pilot_generator u_pilot (
    .clk     (clk),
    .rst_n   (rst_n),
    .seed    (head_seed),
    .first   (starting),
    .advance (take && routing),
    .pilot   (pilot)
  );

  // Rewrite the markers as framed
  assign beat = {head_data[63:51], eos, final_beat, starting, head_data[47:0]};

  skid_buffer #(
    .WIDTH (69)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .accept    (1'b1),
    .in_valid  (stream_valid),
    .in_ready  (stream_ready),
    .in_data   ({4'b0001 << beat_lane, pilot, beat}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_lane, out_data})
  );

  // Track the allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_allocation <= 1'b0;
      dropping      <= 1'b0;
      beat_count    <= '0;
      size_code     <= '0;
      lane          <= '0;
    end else if (take) begin
      if (start_route || start_drop) begin
        in_allocation <= 1'b1;
        dropping      <= start_drop;
        beat_count    <= 10'd1;
        size_code     <= header_size;
        lane          <= start_lane;
      end else if (in_allocation) begin
        beat_count <= beat_count + 1'b1;
        if (final_beat) begin
          in_allocation <= 1'b0;
        end
      end
    end
  end

  // Register event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_event <= 1'b0;
      dropped_event    <= 1'b0;
      framing_event    <= 1'b0;
      order_event      <= 1'b0;
      header_event     <= 1'b0;
    end else begin
      allocation_event <= take && start_route;
      dropped_event    <= take && stray;
      framing_event    <= take && routing && framing_fault;
      order_event      <= take && start_route && order_break;
      header_event     <= take && start_drop;
    end
  end

  assign busy = in_allocation;

endmodule
