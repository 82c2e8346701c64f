// Allocation load

module lane_load (
  input  logic             clk,
  input  logic             reset,
  input  logic             load_enable,
  input  logic             fill_done,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_data,
  input  logic             in_pilot,
  input  logic [31:0]      csr_ici,
  output logic [3:0]       write_enable,
  output logic [3:0][7:0]  write_address,
  output logic [3:0][31:0] write_data,
  output logic             done,
  output logic [3:0]       block_count,
  output logic [1:0]       size_code,
  output logic [4:0]       block_exponent,
  output logic [1:0]       group_code,
  output logic             group_size,
  output logic [15:0]      gain_mean,
  output logic [31:0]      pilot_bits,
  output logic [31:0]      ici_taps
);

  logic        transfer;
  logic        header_transfer;
  logic        last_transfer;
  logic [9:0]  accepted;
  logic [9:0]  last_index;
  logic        full;

  logic        beat_valid;
  logic        beat_header;
  logic [47:0] beat_data;
  logic        beat_pilot;
  logic [7:0]  element;
  logic [1:0]  subsequence;
  logic [7:0]  last_element;
  logic        beat_last;
  logic [7:0]  word;

  logic [2:0]  group_shift;
  logic [8:0]  group_length;
  logic [8:0]  pilot_start;
  logic [8:0]  group_position;
  logic [8:0]  pilot_offset;
  logic        pilot_beat;
  logic [4:0]  pilot_index;

  logic [25:0] gain_sum;
  logic [17:0] gain_scaled;
  logic [17:0] gain_third;
  logic [24:0] gain_partial;
  logic [17:0] gain_product;

  logic        write_valid;
  logic        write_header;
  logic [14:0] sign_spread;
  logic [14:0] written_spread;
  logic [3:0]  spread_count;
  logic [1:0]  finish;

  // Accept the allocation
  assign transfer        = in_valid && in_ready;
  assign header_transfer = transfer && (accepted == 10'd0);
  assign last_transfer   = transfer && (accepted == last_index);

  always_comb begin
    case (size_code)
      2'd0:    last_index = 10'd95;
      2'd1:    last_index = 10'd191;
      2'd2:    last_index = 10'd383;
      default: last_index = 10'd767;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= '0;
      full     <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (last_transfer) begin
        accepted <= '0;
      end else if (transfer) begin
        accepted <= accepted + 1'b1;
      end
      full     <= load_enable && (full || last_transfer);
      in_ready <= load_enable && fill_done && !full && !last_transfer;
    end
  end

  // Capture the header
  always_ff @(posedge clk) begin
    if (reset) begin
      size_code      <= '0;
      block_exponent <= '0;
      group_code     <= '0;
      group_size     <= 1'b0;
      ici_taps       <= '0;
    end else if (header_transfer) begin
      size_code      <= in_data[52:51];
      block_exponent <= in_data[59:55];
      group_code     <= in_data[61:60];
      group_size     <= in_data[62];
      ici_taps       <= csr_ici;
    end
  end

  // Register the beat
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid  <= 1'b0;
      beat_header <= 1'b0;
    end else begin
      beat_valid  <= transfer;
      beat_header <= header_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      beat_data  <= in_data[47:0];
      beat_pilot <= in_pilot;
    end
  end

  // Count k = r*N + m
  assign last_element = 8'((32 << size_code) - 1);
  assign beat_last    = (subsequence == 2'd2) && (element == last_element);

  always_ff @(posedge clk) begin
    if (reset) begin
      element     <= '0;
      subsequence <= '0;
    end else if (beat_valid) begin
      if (beat_last) begin
        element     <= '0;
        subsequence <= '0;
      end else if (element == last_element) begin
        element     <= '0;
        subsequence <= subsequence + 1'b1;
      end else begin
        element <= element + 1'b1;
      end
    end
  end

  // Write the natural layout
  assign word = ({3'b000, subsequence, 3'b000} << size_code) | (element >> 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      write_enable <= beat_valid ? 4'(1 << 2'(subsequence + element[1:0])) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      write_address <= {4{word}};
      write_data    <= {4{beat_data[31:0]}};
    end
  end

  // Find the pilot positions
  assign group_shift  = 3'(size_code) + 3'd4 - 3'(group_code);
  assign group_length = 9'((3 << group_shift) - 1);
  assign pilot_start  = 9'(3 << (group_shift - 1'b1)) - (group_size ? 9'd2 : 9'd1);
  assign pilot_offset = group_position - pilot_start;
  assign pilot_beat   = (group_position >= pilot_start) && (pilot_offset < (group_size ? 9'd4 : 9'd2));

  always_ff @(posedge clk) begin
    if (reset) begin
      group_position <= '0;
      pilot_index    <= '0;
    end else if (beat_valid) begin
      if (beat_last || group_position == group_length) begin
        group_position <= '0;
      end else begin
        group_position <= group_position + 1'b1;
      end
      if (beat_last) begin
        pilot_index <= '0;
      end else if (pilot_beat) begin
        pilot_index <= pilot_index + 1'b1;
      end
    end
  end

  // Keep pilot bit p = g*S + j
  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_bits <= '0;
    end else if (beat_valid && pilot_beat) begin
      pilot_bits[pilot_index] <= beat_pilot;
    end
  end

  // Sum the gain
  always_ff @(posedge clk) begin
    if (reset) begin
      gain_sum <= '0;
    end else if (beat_valid) begin
      gain_sum <= (beat_header ? 26'd0 : gain_sum) + 26'(beat_data[47:32]);
    end
  end

  // Collect the leading signs
  // The least count over a block is the count of the OR of every part's bits that differ from its sign.
  assign sign_spread = (write_data[0][14:0] ^ {15{write_data[0][15]}})
                     | (write_data[0][30:16] ^ {15{write_data[0][31]}});

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid  <= 1'b0;
      write_header <= 1'b0;
    end else begin
      write_valid  <= beat_valid;
      write_header <= beat_header;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_spread <= '0;
    end else if (write_valid) begin
      written_spread <= (write_header ? 15'd0 : written_spread) | sign_spread;
    end
  end

  always_comb begin
    spread_count = 4'd15;
    for (int i = 0; i < 15; i++) begin
      if (written_spread[i]) begin
        spread_count = 4'(14 - i);
      end
    end
  end

  // Finish after the last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      finish <= '0;
      done   <= 1'b0;
    end else begin
      finish <= {finish[0], beat_valid && beat_last};
      done   <= finish[1];
    end
  end

  // Take the mean gain
  // The factor 21846 is applied as (x * 85) * 257 + x.
  assign gain_scaled = 18'(gain_sum >> (4'd5 + 4'(size_code)));

  always_ff @(posedge clk) begin
    if (finish[0]) begin
      gain_third   <= gain_scaled;
      gain_partial <= 25'(gain_scaled) + (25'(gain_scaled) << 2) + (25'(gain_scaled) << 4) + (25'(gain_scaled) << 6);
    end
  end

  assign gain_product = 18'((34'(gain_partial) + (34'(gain_partial) << 8) + 34'(gain_third)) >> 16);

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_mean   <= '0;
      block_count <= '0;
    end else if (finish[1]) begin
      gain_mean   <= (|gain_product[17:16]) ? 16'hFFFF : gain_product[15:0];
      block_count <= spread_count;
    end
  end

endmodule
