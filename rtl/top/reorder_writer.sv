// Reorder buffer lane writer

module reorder_writer #(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Beats from the lane: exponent, gain, sample
  input  logic            beat_valid,
  output logic            beat_ready,
  input  logic [56:0]     beat_data,

  // Lane's next allocation from the scheduler
  input  logic            alloc_valid,
  input  logic            alloc_parity,
  input  logic [1:0]      alloc_size,
  output logic            alloc_pop,

  // Regions of this lane, one per symbol parity
  output logic [1:0]      region_full,
  output logic [1:0][15:0] region_gain,
  output logic [1:0][8:0] region_exp,
  input  logic [1:0]      region_release,

  // Word write request
  output logic            write_valid,
  output logic [7:0]      write_offset,
  output logic [5:0]      write_macro,
  output logic [127:0]    write_data,
  input  logic            write_grant
);

  localparam logic [10:0] BASE_EVEN = 11'(LANE * 192);
  localparam logic [10:0] BASE_ODD  = 11'((4 + LANE) * 192);

  logic             active;
  logic             parity;
  logic [9:0]       beat_count;
  logic [10:0]      word_address;
  logic             pending_last;
  logic             pending_parity;
  logic [1:0]       region_busy;
  logic [95:0]      pack;

  logic             target_parity;
  logic             claim_ok;
  logic [1:0]       sample;
  logic             room;
  logic             take;
  logic [9:0]       last_index;
  logic             final_beat;
  logic [31:0]      iq;
  logic [15:0]      gain;
  logic [8:0]       exponent;
  logic             gated_clk;

  assign iq       = beat_data[31:0];
  assign gain     = beat_data[47:32];
  assign exponent = beat_data[56:48];

  // Claim a drained region at the first beat
  assign target_parity = alloc_parity;
  assign claim_ok      = alloc_valid && !region_busy[target_parity];

  // Wait while the previous word is still pending
  assign sample     = beat_count[1:0];
  assign room       = (sample != 2'd3) || !write_valid;
  assign beat_ready = (active || claim_ok) && room;
  assign take       = beat_valid && beat_ready;

  always_comb begin
    case (alloc_size)
      2'd0:    last_index = 10'd95;
      2'd1:    last_index = 10'd191;
      2'd2:    last_index = 10'd383;
      default: last_index = 10'd767;
    endcase
  end

  assign final_beat = beat_count == last_index;
  assign alloc_pop  = take && final_beat;

  // Count beats and words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      parity       <= 1'b0;
      beat_count   <= '0;
      word_address <= '0;
    end else if (take) begin
      if (!active) begin
        active       <= 1'b1;
        parity       <= target_parity;
        word_address <= target_parity ? BASE_ODD : BASE_EVEN;
      end
      if (final_beat) begin
        active     <= 1'b0;
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 1'b1;
      end
      if (sample == 2'd3) begin
        word_address <= word_address + 1'b1;
      end
    end
  end

  // Hold the pending word until the arbiter grants it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid    <= 1'b0;
      write_offset   <= '0;
      write_macro    <= '0;
      pending_last   <= 1'b0;
      pending_parity <= 1'b0;
    end else if (take && (sample == 2'd3)) begin
      write_valid    <= 1'b1;
      write_offset   <= word_address[7:0];
      write_macro    <= 6'b000001 << word_address[10:8];
      pending_last   <= final_beat;
      pending_parity <= parity;
    end else if (write_grant) begin
      write_valid <= 1'b0;
    end
  end

  // Mark regions claimed, filled and drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_busy <= '0;
      region_full <= '0;
    end else begin
      if (take && !active) begin
        region_busy[target_parity] <= 1'b1;
      end
      if (write_grant && pending_last) begin
        region_full[pending_parity] <= 1'b1;
      end
      for (int index = 0; index < 2; index++) begin
        if (region_release[index]) begin
          region_busy[index] <= 1'b0;
          region_full[index] <= 1'b0;
        end
      end
    end
  end

  // Gate the data registers while the lane sends nothing
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .reset       (!rst_n),
    .gated_clk   (gated_clk)
  );

  // Pack four samples a word
  always_ff @(posedge gated_clk) begin
    if (take) begin
      case (sample)
        2'd0: pack[31:0] <= iq;
        2'd1: pack[63:32] <= iq;
        2'd2: pack[95:64] <= iq;
        default: write_data <= {iq, pack};
      endcase
      if (!active) begin
        region_gain[target_parity] <= gain;
        region_exp[target_parity]  <= exponent;
      end
    end
  end

endmodule
