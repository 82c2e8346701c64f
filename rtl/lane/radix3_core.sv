// Radix-3 core

module radix3_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        active,
  input  logic        inverse,
  input  logic [31:0] shifting_b,
  input  logic [31:0] shifting_c,
  input  logic [31:0] shifted_a,
  output logic [31:0] z1,
  output logic [31:0] z2,
  output logic [31:0] y0,
  output logic [14:0] sign_spread
);

  // sqrt(3)/2 with 15 fraction bits
  localparam logic signed [15:0] HALF_ROOT3 = 16'sd28378;

  logic gated_clk;

  logic signed [16:0] sum_real_q;
  logic signed [16:0] sum_imag_q;
  logic signed [16:0] difference_real_q;
  logic signed [16:0] difference_imag_q;
  logic [31:0] z1_q;
  logic [31:0] z2_q;
  logic [31:0] y0_sum_q;
  logic [31:0] y0_multiply_q;
  logic [31:0] y0_combine_q;
  logic [14:0] sign_spread_q;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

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

  // Edge 2: sum and difference of b and c, beside the block shift
  // They are formed here, one edge early, so that edge 3 holds a single sum per z part.
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [15:0] c_real;
  logic signed [15:0] c_imag;

  assign b_real = shifting_b[15:0];
  assign b_imag = shifting_b[31:16];
  assign c_real = shifting_c[15:0];
  assign c_imag = shifting_c[31:16];

  always_ff @(posedge gated_clk) begin
    sum_real_q <= 17'(b_real) + 17'(c_real);
    sum_imag_q <= 17'(b_imag) + 17'(c_imag);
    difference_real_q <= 17'(b_real) - 17'(c_real);
    difference_imag_q <= 17'(b_imag) - 17'(c_imag);
  end

  // Edge 3: y0 and the two z
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [17:0] y0_real;
  logic signed [17:0] y0_imag;

  assign a_real = shifted_a[15:0];
  assign a_imag = shifted_a[31:16];
  assign y0_real = 18'(a_real) + 18'(sum_real_q);
  assign y0_imag = 18'(a_imag) + 18'(sum_imag_q);

  // Scale u = a - (s1 >>> 1) by 2**15 so that u plus or minus the rounded v is one sum and
  // one shift. The guard of 3 keeps every z part within 16 bits.
  logic signed [31:0] u_real;
  logic signed [31:0] u_imag;
  logic [15:0] plus_real;
  logic [15:0] minus_real;
  logic [15:0] plus_imag;
  logic [15:0] minus_imag;

  assign u_real = (32'(a_real) <<< 15) - (32'(sum_real_q) <<< 14) + (32'(sum_real_q[0]) <<< 14);
  assign u_imag = (32'(a_imag) <<< 15) - (32'(sum_imag_q) <<< 14) + (32'(sum_imag_q[0]) <<< 14);
  assign plus_real = 16'((u_real + 32'(difference_imag_q * HALF_ROOT3) + 32'sd16384) >>> 15);
  assign minus_real = 16'((u_real - 32'(difference_imag_q * HALF_ROOT3) + 32'sd16383) >>> 15);
  assign plus_imag = 16'((u_imag + 32'(difference_real_q * HALF_ROOT3) + 32'sd16384) >>> 15);
  assign minus_imag = 16'((u_imag - 32'(difference_real_q * HALF_ROOT3) + 32'sd16383) >>> 15);

  always_ff @(posedge gated_clk) begin
    if (inverse) begin
      z1_q <= {plus_imag, minus_real};
      z2_q <= {minus_imag, plus_real};
    end else begin
      z1_q <= {minus_imag, plus_real};
      z2_q <= {plus_imag, minus_real};
    end
    y0_sum_q <= {saturate(y0_imag), saturate(y0_real)};
  end

  assign z1 = z1_q;
  assign z2 = z2_q;

  // Edges 4 and 5: hold y0 beside the multipliers
  always_ff @(posedge gated_clk) begin
    y0_multiply_q <= y0_sum_q;
    y0_combine_q <= y0_multiply_q;
  end

  assign y0 = y0_combine_q;

  // Edge 6: sign differences of y0
  always_ff @(posedge gated_clk) begin
    sign_spread_q <= sign_difference(y0_combine_q[15:0]) | sign_difference(y0_combine_q[31:16]);
  end

  assign sign_spread = sign_spread_q;

endmodule
