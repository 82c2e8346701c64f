// Common phase and ICI canceller

module ici_canceller #(
  parameter int PRODUCT_LATENCY = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             start,
  input  logic [1:0]       size_code,
  input  logic [4:0]       shift,
  input  logic [31:0]      ici_taps,
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  input  logic [3:0][31:0] read_data,
  output logic [1:0][31:0] multiply_b,
  input  logic [1:0][63:0] product,
  output logic             active,
  output logic [3:0]       write_enable,
  output logic [3:0][7:0]  write_address,
  output logic [3:0][31:0] write_data,
  output logic             done,
  output logic [3:0]       block_count
);

  localparam int WINDOW = PRODUCT_LATENCY + 1;

  logic                    gated_clk;
  logic                    pipeline_active;

  logic                    reading;
  logic [9:0]              issued;
  logic [9:0]              last_issued;
  logic [7:0]              element;
  logic [1:0]              subsequence;
  logic [7:0]              last_element;
  logic [7:0]              reversed;
  logic [7:0]              position;
  logic                    read_low;
  logic                    read_high;

  logic [2:0]              fetch_valid;
  logic [2:0]              fetch_first;
  logic [2:0]              fetch_second;
  logic [2:0]              fetch_last;
  logic [2:0]              fetch_center;
  logic [2:0][1:0]         fetch_bank;
  logic                    operand_valid;
  logic                    operand_first;
  logic                    operand_second;
  logic                    operand_last;
  logic                    operand_center;
  logic [31:0]             operand0;
  logic [31:0]             operand1;
  logic [31:0]             shifted0;
  logic [31:0]             shifted1;
  logic [31:0]             held;

  logic [WINDOW-1:0]       window_valid;
  logic [WINDOW-1:0]       window_center;
  logic [WINDOW-1:0][31:0] window0;
  logic [WINDOW-1:0][31:0] window1;

  logic signed [7:0]       before_re;
  logic signed [7:0]       before_im;
  logic signed [7:0]       after_re;
  logic signed [7:0]       after_im;
  logic                    side_valid;
  logic [3:0][24:0]        side0;
  logic [3:0][24:0]        side1;
  logic [15:0]             out_i0;
  logic [15:0]             out_q0;
  logic [15:0]             out_i1;
  logic [15:0]             out_q1;

  logic [7:0]              element_low;
  logic [1:0]              subsequence_low;
  logic [7:0]              element_high;
  logic [1:0]              subsequence_high;
  logic [7:0]              last_natural;
  logic [1:0]              bank_low;
  logic [1:0]              bank_high;
  logic [7:0]              word_low;
  logic [7:0]              word_high;
  logic [9:0]              written;
  logic [9:0]              last_written;

  logic                    spread_valid;
  logic                    spread_first;
  logic [14:0]             sign_spread;
  logic [14:0]             written_spread;
  logic                    finishing;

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

  function automatic logic [31:0] shift_sample(input logic [31:0] sample, input logic [4:0] amount);
    return {block_shift(sample[31:16], amount), block_shift(sample[15:0], amount)};
  endfunction

  // Multiply by a side tap
  function automatic logic [24:0] tap_re(input logic [31:0] sample, input logic signed [7:0] tap_re_part, input logic signed [7:0] tap_im_part);
    return 25'(signed'(sample[15:0])) * 25'(tap_re_part) - 25'(signed'(sample[31:16])) * 25'(tap_im_part);
  endfunction

  function automatic logic [24:0] tap_im(input logic [31:0] sample, input logic signed [7:0] tap_re_part, input logic signed [7:0] tap_im_part);
    return 25'(signed'(sample[31:16])) * 25'(tap_re_part) + 25'(signed'(sample[15:0])) * 25'(tap_im_part);
  endfunction

  // Sum the three taps
  // The side taps carry 8 zero bits, so the center product enters without its low 8 bits.
  function automatic logic [15:0] tap_sum(input logic [23:0] center, input logic [24:0] low, input logic [24:0] high);
    logic signed [26:0] total;
    logic signed [19:0] scaled;
    total  = 27'($signed(center)) + 27'($signed(low)) + 27'($signed(high)) + 27'sd64;
    scaled = 20'(total >>> 7);
    if (scaled > 20'sd32767) begin
      return 16'h7FFF;
    end
    if (scaled < -20'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // Gate the idle datapath
  assign pipeline_active = reading || (|fetch_valid) || operand_valid || (|window_valid) || side_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipeline_active),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (gated_clk)
  );

  // Read both halves
  // The first read, at t = -1, fetches Y[M/2 - 1] for the second half's first output.
  assign last_element = 8'((32 << size_code) - 1);
  assign last_issued  = 10'((48 << size_code) + 1);
  assign read_low     = (issued != 10'd0) && (issued != last_issued);
  assign read_high    = (issued != last_issued);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading     <= 1'b0;
      issued      <= '0;
      element     <= '0;
      subsequence <= '0;
    end else if (start) begin
      reading     <= 1'b1;
      issued      <= '0;
      element     <= last_element;
      subsequence <= 2'd2;
    end else if (reading) begin
      issued <= issued + 1'b1;
      if (issued == last_issued) begin
        reading <= 1'b0;
      end
      if (subsequence == 2'd2) begin
        subsequence <= '0;
        element     <= (element == last_element) ? 8'd0 : element + 1'b1;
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
    end else if (reading) begin
      read_enable <= 4'((read_low ? (1 << position[1:0]) : 0) | (read_high ? (1 << (position[1:0] ^ 2'd1)) : 0));
    end else begin
      read_enable <= '0;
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
      fetch_valid   <= '0;
      operand_valid <= 1'b0;
    end else begin
      fetch_valid   <= {fetch_valid[1:0], reading};
      operand_valid <= fetch_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    fetch_first    <= {fetch_first[1:0], issued == 10'd0};
    fetch_second   <= {fetch_second[1:0], issued == 10'd1};
    fetch_last     <= {fetch_last[1:0], issued == last_issued};
    fetch_center   <= {fetch_center[1:0], read_low};
    fetch_bank     <= {fetch_bank[1:0], position[1:0]};
    operand_first  <= fetch_first[2];
    operand_second <= fetch_second[2];
    operand_last   <= fetch_last[2];
    operand_center <= fetch_center[2];
  end

  always_ff @(posedge gated_clk) begin
    operand0 <= read_data[fetch_bank[2]];
    operand1 <= read_data[fetch_bank[2] ^ 2'd1];
  end

  // Shift the block
  // Y[-1] and Y[M] enter as zero. Y[M/2], read second, is held for the first half's last output.
  assign shifted0 = operand_first ? 32'd0 : (operand_last ? held : shift_sample(operand0, shift));
  assign shifted1 = operand_last ? 32'd0 : shift_sample(operand1, shift);

  always_ff @(posedge gated_clk) begin
    if (operand_second) begin
      held <= shifted1;
    end
  end

  // Slide the sample windows
  // The windows are as deep as the center product is late, so that all three taps meet.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= '0;
    end else begin
      window_valid <= {window_valid[WINDOW-2:0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    window_center <= {window_center[WINDOW-2:0], operand_center};
  end

  always_ff @(posedge gated_clk) begin
    window0 <= {window0[WINDOW-2:0], shifted0};
    window1 <= {window1[WINDOW-2:0], shifted1};
  end

  // Feed the center tap
  assign multiply_b[0] = window0[0];
  assign multiply_b[1] = window1[0];
  assign active        = pipeline_active;

  // Multiply the side taps
  assign before_re = ici_taps[7:0];
  assign before_im = ici_taps[15:8];
  assign after_re  = ici_taps[23:16];
  assign after_im  = ici_taps[31:24];

  always_ff @(posedge clk) begin
    if (reset) begin
      side_valid <= 1'b0;
    end else begin
      side_valid <= window_valid[WINDOW-2] && window_center[WINDOW-2];
    end
  end

  always_ff @(posedge gated_clk) begin
    side0[0] <= tap_re(window0[WINDOW-1], before_re, before_im);
    side0[1] <= tap_im(window0[WINDOW-1], before_re, before_im);
    side0[2] <= tap_re(window0[WINDOW-3], after_re, after_im);
    side0[3] <= tap_im(window0[WINDOW-3], after_re, after_im);
    side1[0] <= tap_re(window1[WINDOW-1], before_re, before_im);
    side1[1] <= tap_im(window1[WINDOW-1], before_re, before_im);
    side1[2] <= tap_re(window1[WINDOW-3], after_re, after_im);
    side1[3] <= tap_im(window1[WINDOW-3], after_re, after_im);
  end

  // Add the center product
  assign out_i0 = tap_sum(product[0][31:8], side0[0], side0[2]);
  assign out_q0 = tap_sum(product[0][63:40], side0[1], side0[3]);
  assign out_i1 = tap_sum(product[1][31:8], side1[0], side1[2]);
  assign out_q1 = tap_sum(product[1][63:40], side1[1], side1[3]);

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
    end else if (side_valid) begin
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
      write_enable <= side_valid ? 4'((1 << bank_low) | (1 << bank_high)) : 4'b0000;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (side_valid) begin
      for (int i = 0; i < 4; i++) begin
        if (2'(i) == bank_low) begin
          write_address[i] <= word_low;
          write_data[i]    <= {out_q0, out_i0};
        end else begin
          write_address[i] <= word_high;
          write_data[i]    <= {out_q1, out_i1};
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
      spread_valid <= side_valid;
      spread_first <= side_valid && (written == 10'd0);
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
      finishing <= side_valid && (written == last_written);
      done      <= finishing;
    end
  end

endmodule
