// Radix-2 butterfly

module butterfly (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              active,
  input  logic [31:0]       operand_a,
  input  logic [31:0]       operand_b,
  input  logic signed [4:0] shift,
  input  logic [31:0]       twiddle_word,
  input  logic              twiddle_conjugate,
  input  logic              twiddle_quarter,
  input  logic              external_operand,
  input  logic [31:0]       external_b,
  input  logic              round_product,
  output logic [31:0]       shifting_a,
  output logic [31:0]       shifting_b,
  output logic [31:0]       shifted_a,
  output logic [63:0]       product,
  output logic [31:0]       result_sum,
  output logic [31:0]       result_difference,
  output logic [14:0]       sign_spread
);

  logic gated_clk;

  logic [31:0] operand_a_q;
  logic [31:0] operand_b_q;
  logic [31:0] twiddle_raw_q;
  logic [31:0] twiddle_q;
  logic [31:0] shifted_a_q;
  logic [31:0] shifted_b_q;
  logic [31:0] a_multiply_q;
  logic [31:0] a_combine_q;
  logic signed [23:0] real_real_high_q;
  logic signed [24:0] real_real_low_q;
  logic signed [23:0] imag_imag_high_q;
  logic signed [24:0] imag_imag_low_q;
  logic signed [23:0] real_imag_high_q;
  logic signed [24:0] real_imag_low_q;
  logic signed [23:0] imag_real_high_q;
  logic signed [24:0] imag_real_low_q;
  logic signed [31:0] product_real_q;
  logic signed [31:0] product_imag_q;
  logic signed [17:0] sum_real_q;
  logic signed [17:0] sum_imag_q;
  logic signed [17:0] difference_real_q;
  logic signed [17:0] difference_imag_q;
  logic [14:0] sign_spread_q;

  // Shift left, or right with rounding half up
  function automatic logic [15:0] block_shift(input logic [15:0] value, input logic signed [4:0] amount);
    logic signed [16:0] partial;
    if (amount >= 0) begin
      block_shift = value << amount;
    end else begin
      partial = 17'($signed(value)) >>> (-amount - 1);
      block_shift = 16'((partial + 17'sd1) >>> 1);
    end
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Mark the bits below the sign that differ from it
  function automatic logic [14:0] sign_difference(input logic [15:0] value);
    sign_difference = value[14:0] ^ {15{value[15]}};
  endfunction

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (gated_clk)
  );

  // Edge 1: operand registers
  always_ff @(posedge gated_clk) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    twiddle_raw_q <= twiddle_word;
  end

  // Edge 2: block shift and twiddle preparation
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;
  logic signed [15:0] prepared_real;
  logic signed [15:0] prepared_imag;

  assign twiddle_real = twiddle_raw_q[15:0];
  assign twiddle_imag = twiddle_raw_q[31:16];

  // Turn by a quarter, then conjugate for the forward direction
  always_comb begin
    if (twiddle_quarter) begin
      prepared_real = -twiddle_imag;
      prepared_imag = twiddle_conjugate ? -twiddle_real : twiddle_real;
    end else begin
      prepared_real = twiddle_real;
      prepared_imag = twiddle_conjugate ? -twiddle_imag : twiddle_imag;
    end
  end

  assign shifting_a = {block_shift(operand_a_q[31:16], shift), block_shift(operand_a_q[15:0], shift)};
  assign shifting_b = {block_shift(operand_b_q[31:16], shift), block_shift(operand_b_q[15:0], shift)};

  always_ff @(posedge gated_clk) begin
    shifted_a_q <= shifting_a;
    shifted_b_q <= shifting_b;
    twiddle_q <= {prepared_imag, prepared_real};
  end

  assign shifted_a = shifted_a_q;

  // Edge 3: first multiply half, one product per twiddle byte
  logic [31:0]        multiplier_b;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [7:0]  w_real_high;
  logic signed [7:0]  w_imag_high;
  logic signed [8:0]  w_real_low;
  logic signed [8:0]  w_imag_low;

  assign multiplier_b = external_operand ? external_b : shifted_b_q;
  assign b_real = multiplier_b[15:0];
  assign b_imag = multiplier_b[31:16];
  assign w_real_high = twiddle_q[15:8];
  assign w_imag_high = twiddle_q[31:24];
  assign w_real_low = {1'b0, twiddle_q[7:0]};
  assign w_imag_low = {1'b0, twiddle_q[23:16]};

  always_ff @(posedge gated_clk) begin
    real_real_high_q <= 24'(b_real * w_real_high);
    real_real_low_q <= 25'(b_real * w_real_low);
    imag_imag_high_q <= 24'(b_imag * w_imag_high);
    imag_imag_low_q <= 25'(b_imag * w_imag_low);
    real_imag_high_q <= 24'(b_real * w_imag_high);
    real_imag_low_q <= 25'(b_real * w_imag_low);
    imag_real_high_q <= 24'(b_imag * w_real_high);
    imag_real_low_q <= 25'(b_imag * w_real_low);
    a_multiply_q <= shifted_a_q;
  end

  // Edge 4: second multiply half, exact product
  // The product port lags the external operand by two cycles. The sums wrap only where the
  // exact product, which fits 32 bits for twiddles within 32767, does not.
  always_ff @(posedge gated_clk) begin
    product_real_q <= ((32'(real_real_high_q) - 32'(imag_imag_high_q)) <<< 8)
                    + 32'(real_real_low_q) - 32'(imag_imag_low_q);
    product_imag_q <= ((32'(real_imag_high_q) + 32'(imag_real_high_q)) <<< 8)
                    + 32'(real_imag_low_q) + 32'(imag_real_low_q);
    a_combine_q <= a_multiply_q;
  end

  assign product = {product_imag_q, product_real_q};

  // Edge 5: add and subtract with the product rounding as carry in
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;

  assign a_real = a_combine_q[15:0];
  assign a_imag = a_combine_q[31:16];

  always_ff @(posedge gated_clk) begin
    sum_real_q <= 18'(a_real) + 18'($signed(product_real_q[31:15])) + 18'(product_real_q[14]);
    sum_imag_q <= 18'(a_imag) + 18'($signed(product_imag_q[31:15])) + 18'(product_imag_q[14]);
    difference_real_q <= 18'(a_real) - 18'($signed(product_real_q[31:15])) - 18'(product_real_q[14]);
    difference_imag_q <= 18'(a_imag) - 18'($signed(product_imag_q[31:15])) - 18'(product_imag_q[14]);
  end

  // Edge 6: rounding of a lone product, saturation and leading signs
  logic signed [17:0] rounded_real;
  logic signed [17:0] rounded_imag;

  assign rounded_real = 18'($signed(product_real_q[31:15])) + 18'(product_real_q[14]);
  assign rounded_imag = 18'($signed(product_imag_q[31:15])) + 18'(product_imag_q[14]);

  always_comb begin
    if (round_product) begin
      result_sum = {saturate(rounded_imag), saturate(rounded_real)};
    end else begin
      result_sum = {saturate(sum_imag_q), saturate(sum_real_q)};
    end
    result_difference = {saturate(difference_imag_q), saturate(difference_real_q)};
  end

  // Collect the sign differences of the written results
  always_ff @(posedge gated_clk) begin
    if (round_product) begin
      sign_spread_q <= sign_difference(result_sum[15:0]) | sign_difference(result_sum[31:16]);
    end else begin
      sign_spread_q <= sign_difference(result_sum[15:0]) | sign_difference(result_sum[31:16])
                     | sign_difference(result_difference[15:0]) | sign_difference(result_difference[31:16]);
    end
  end

  assign sign_spread = sign_spread_q;

endmodule
