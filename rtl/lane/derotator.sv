// Sample derotator

module derotator (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [1:0]       size_code,
  input  logic [4:0]       shift,
  input  logic [15:0]      theta_mean,
  input  logic             angle_ready,
  input  logic [23:0]      angle0,
  input  logic [23:0]      angle1,
  output logic             angle_advance,
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  input  logic [3:0][31:0] read_data,
  output logic             cordic0_valid,
  output logic [25:0]      cordic0_x,
  output logic [25:0]      cordic0_y,
  output logic [23:0]      cordic0_angle,
  input  logic             cordic0_result_valid,
  input  logic [25:0]      cordic0_result_x,
  input  logic [25:0]      cordic0_result_y,
  output logic             cordic1_valid,
  output logic [25:0]      cordic1_x,
  output logic [25:0]      cordic1_y,
  output logic [23:0]      cordic1_angle,
  input  logic             cordic1_result_valid,
  input  logic [25:0]      cordic1_result_x,
  input  logic [25:0]      cordic1_result_y,
  output logic [3:0]       write_enable,
  output logic [3:0][7:0]  write_address,
  output logic [3:0][31:0] write_data,
  output logic             done,
  output logic [3:0]       block_count
);

  logic             waiting;
  logic             reading;
  logic [7:0]       element;
  logic [1:0]       subsequence;
  logic [7:0]       last_element;
  logic             read_last;
  logic [7:0]       reversed;
  logic [7:0]       position;

  logic [2:0]       read_valid;
  logic [2:0]       read_high;
  logic             operand_valid;
  logic [31:0]      operand0;
  logic [31:0]      operand1;
  logic [15:0]      shifted_i0;
  logic [15:0]      shifted_q0;
  logic [15:0]      shifted_i1;
  logic [15:0]      shifted_q1;

  logic [3:0][37:0] partial_high;
  logic [3:0][37:0] partial_low;
  logic             partial_valid;
  logic [3:0][15:0] corrected;

  logic [7:0]       element_low;
  logic [1:0]       subsequence_low;
  logic [7:0]       element_high;
  logic [1:0]       subsequence_high;
  logic [7:0]       last_natural;
  logic [1:0]       bank_low;
  logic [1:0]       bank_high;
  logic [7:0]       word_low;
  logic [7:0]       word_high;
  logic [9:0]       written;
  logic [9:0]       last_written;

  logic             spread_valid;
  logic             spread_first;
  logic [14:0]      sign_spread;
  logic [14:0]      written_spread;
  logic             finishing;

  // Apply the block shift
  // A right shift by k = -sh rounds as ((v >>> (k - 1)) + 1) >>> 1, and k - 1 is ~sh.
  function automatic logic [15:0] block_shift(input logic [15:0] value, input logic [4:0] amount);
    logic signed [16:0] halved;
    if (!amount[4]) begin
      return value << amount[3:0];
    end
    halved = $signed({value[15], value}) >>> (~amount[3:0]);
    return 16'((halved + 17'sd1) >>> 1);
  endfunction

  // Remove the CORDIC gain
  // The constant 19898 is taken as 2**14 + 2**12 - 2**9 - 2**6 - 2**3 + 2**1.
  function automatic logic [37:0] gain_high(input logic [21:0] value);
    logic signed [37:0] x;
    x = 38'(signed'(value));
    return (x <<< 14) + (x <<< 12) - (x <<< 9);
  endfunction

  function automatic logic [37:0] gain_low(input logic [21:0] value);
    logic signed [37:0] x;
    x = 38'(signed'(value));
    return (x <<< 1) - (x <<< 3) - (x <<< 6) + 38'sd262144;
  endfunction

  function automatic logic [15:0] gain_sum(input logic [37:0] high, input logic [37:0] low);
    logic signed [37:0] total;
    logic signed [18:0] scaled;
    total  = $signed(high) + $signed(low);
    scaled = 19'(total >>> 19);
    if (scaled > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (scaled < -19'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // Read both halves
  assign last_element = 8'((16 << size_code) - 1);
  assign read_last    = (element == last_element) && (subsequence == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting     <= 1'b0;
      reading     <= 1'b0;
      element     <= '0;
      subsequence <= '0;
    end else if (start) begin
      waiting     <= 1'b1;
      reading     <= 1'b0;
      element     <= '0;
      subsequence <= '0;
    end else if (waiting) begin
      if (angle_ready) begin
        waiting <= 1'b0;
        reading <= 1'b1;
      end
    end else if (reading) begin
      if (read_last) begin
        reading <= 1'b0;
      end
      if (subsequence == 2'd2) begin
        subsequence <= '0;
        element     <= element + 1'b1;
      end else begin
        subsequence <= subsequence + 1'b1;
      end
    end
  end

  // Address the output layout
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      reversed[i] = element[7 - i];
    end
  end

  assign position = reversed >> (2'd3 - size_code);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
    end else begin
      read_enable <= reading ? (position[1] ? 4'b1100 : 4'b0011) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      read_address <= {4{({3'b000, subsequence, 3'b000} << size_code) | (position >> 2)}};
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid    <= '0;
      operand_valid <= 1'b0;
    end else begin
      read_valid    <= {read_valid[1:0], reading};
      operand_valid <= read_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    read_high <= {read_high[1:0], position[1]};
    operand0  <= read_high[2] ? read_data[2] : read_data[0];
    operand1  <= read_high[2] ? read_data[3] : read_data[1];
  end

  // Shift the block
  assign shifted_i0 = block_shift(operand0[15:0], shift);
  assign shifted_q0 = block_shift(operand0[31:16], shift);
  assign shifted_i1 = block_shift(operand1[15:0], shift);
  assign shifted_q1 = block_shift(operand1[31:16], shift);

  // Request both rotators
  assign angle_advance = operand_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      cordic0_valid <= 1'b0;
    end else begin
      cordic0_valid <= operand_valid;
    end
  end

  assign cordic1_valid = cordic0_valid;

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      cordic0_x     <= 26'({{6{shifted_i0[15]}}, shifted_i0, 4'h0});
      cordic0_y     <= 26'({{6{shifted_q0[15]}}, shifted_q0, 4'h0});
      cordic0_angle <= {theta_mean, 8'h00} - angle0;
      cordic1_x     <= 26'({{6{shifted_i1[15]}}, shifted_i1, 4'h0});
      cordic1_y     <= 26'({{6{shifted_q1[15]}}, shifted_q1, 4'h0});
      cordic1_angle <= {theta_mean, 8'h00} - angle1;
    end
  end

  // Scale the rotated samples
  // Rotated samples stay within 22 bits. Both rotators run in step, so CORDIC 0's valid times both results.
  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= cordic0_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cordic0_result_valid) begin
      partial_high[0] <= gain_high(cordic0_result_x[21:0]);
      partial_high[1] <= gain_high(cordic0_result_y[21:0]);
      partial_high[2] <= gain_high(cordic1_result_x[21:0]);
      partial_high[3] <= gain_high(cordic1_result_y[21:0]);
      partial_low[0]  <= gain_low(cordic0_result_x[21:0]);
      partial_low[1]  <= gain_low(cordic0_result_y[21:0]);
      partial_low[2]  <= gain_low(cordic1_result_x[21:0]);
      partial_low[3]  <= gain_low(cordic1_result_y[21:0]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      corrected[i] = gain_sum(partial_high[i], partial_low[i]);
    end
  end

  // Write the natural layout
  assign last_natural = 8'((32 << size_code) - 1);
  assign last_written = 10'((48 << size_code) - 1);
  assign bank_low     = subsequence_low + element_low[1:0];
  assign bank_high    = subsequence_high + element_high[1:0];
  assign word_low     = ({3'b000, subsequence_low, 3'b000} << size_code) | (element_low >> 2);
  assign word_high    = ({3'b000, subsequence_high, 3'b000} << size_code) | (element_high >> 2);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      element_low      <= '0;
      subsequence_low  <= 2'd0;
      element_high     <= 8'(16 << size_code);
      subsequence_high <= 2'd1;
      written          <= '0;
    end else if (partial_valid) begin
      written <= written + 1'b1;
      if (element_low == last_natural) begin
        element_low     <= '0;
        subsequence_low <= subsequence_low + 1'b1;
      end else begin
        element_low <= element_low + 1'b1;
      end
      if (element_high == last_natural) begin
        element_high     <= '0;
        subsequence_high <= subsequence_high + 1'b1;
      end else begin
        element_high <= element_high + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      write_enable <= partial_valid ? 4'((1 << bank_low) | (1 << bank_high)) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      for (int i = 0; i < 4; i++) begin
        if (2'(i) == bank_low) begin
          write_address[i] <= word_low;
          write_data[i]    <= {corrected[1], corrected[0]};
        end else begin
          write_address[i] <= word_high;
          write_data[i]    <= {corrected[3], corrected[2]};
        end
      end
    end
  end

  // Collect the leading signs
  always_ff @(posedge clk) begin
    if (reset) begin
      spread_valid <= 1'b0;
      spread_first <= 1'b0;
    end else begin
      spread_valid <= partial_valid;
      spread_first <= partial_valid && (written == 10'd0);
    end
  end

  always_comb begin
    sign_spread = '0;
    for (int i = 0; i < 4; i++) begin
      if (write_enable[i]) begin
        sign_spread = sign_spread
                    | (write_data[i][14:0] ^ {15{write_data[i][15]}})
                    | (write_data[i][30:16] ^ {15{write_data[i][31]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_spread <= '0;
    end else if (spread_valid) begin
      written_spread <= (spread_first ? 15'd0 : written_spread) | sign_spread;
    end
  end

  always_comb begin
    block_count = 4'd15;
    for (int i = 0; i < 15; i++) begin
      if (written_spread[i]) begin
        block_count = 4'(14 - i);
      end
    end
  end

  // Finish after the last write
  always_ff @(posedge clk) begin
    if (reset) begin
      finishing <= 1'b0;
      done      <= 1'b0;
    end else begin
      finishing <= partial_valid && (written == last_written);
      done      <= finishing;
    end
  end

endmodule
