// Twiddle table and its fill

module twiddle_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  output logic        fill_done,
  output logic        cordic_valid,
  output logic [25:0] cordic_x,
  output logic [25:0] cordic_y,
  output logic [23:0] cordic_angle,
  output logic [8:0]  cordic_tag,
  input  logic        result_valid,
  input  logic [25:0] result_x,
  input  logic [25:0] result_y,
  input  logic [8:0]  result_tag
);

  // Start vector 19898 << 4, which the CORDIC gain brings to full scale
  localparam logic [25:0] START_X = 26'd318368;

  // Angle steps of k / 768 of a turn, A(k) = floor((k * 65536 + 1) / 3)
  localparam logic [23:0] SINGLE_STEP = 24'd21845;
  localparam logic [23:0] DOUBLE_STEP = 24'd43690;

  logic [9:0]  issue_count;
  logic [1:0]  residue;
  logic [23:0] angle_single;
  logic [23:0] angle_double;
  logic [31:0] low_half;
  logic        fill_done_q;
  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;

  function automatic logic [15:0] round_part(input logic [25:0] value);
    logic signed [21:0] rounded;
    rounded = 22'(($signed(value) + 26'sd8) >>> 4);
    if (rounded > 22'sd32767) begin
      round_part = 16'sd32767;
    end else if (rounded < -22'sd32767) begin
      round_part = -16'sd32767;
    end else begin
      round_part = rounded[15:0];
    end
  endfunction

  // Issue T1 and T2 angles on alternate cycles
  logic issuing;

  assign issuing = !issue_count[9];

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_count <= 10'd0;
      residue <= 2'd0;
      angle_single <= 24'd0;
      angle_double <= 24'd0;
    end else if (issuing) begin
      issue_count <= issue_count + 10'd1;
      if (issue_count[0]) begin
        residue <= (residue == 2'd2) ? 2'd0 : residue + 2'd1;
        angle_single <= angle_single + SINGLE_STEP + 24'(residue == 2'd1);
        angle_double <= angle_double + DOUBLE_STEP + 24'(residue != 2'd1);
      end
    end
  end

  assign cordic_valid = issuing;
  assign cordic_x = START_X;
  assign cordic_y = 26'd0;
  assign cordic_angle = issue_count[0] ? angle_double : angle_single;
  assign cordic_tag = {issue_count[0], issue_count[8:1]};

  // Pair each T1 with its T2 and write the word
  logic fill_write;

  assign fill_write = result_valid && result_tag[8] && !fill_done_q;

  always_ff @(posedge clk) begin
    if (result_valid && !result_tag[8]) begin
      low_half <= {round_part(result_y), round_part(result_x)};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_done_q <= 1'b0;
    end else if (fill_write && result_tag[7:0] == 8'd255) begin
      fill_done_q <= 1'b1;
    end
  end

  assign fill_done = fill_done_q;

  // Macro input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= fill_write || read_enable;
      write_q <= fill_write;
    end
    address_q <= fill_write ? result_tag[7:0] : read_address;
    data_q <= {round_part(result_y), round_part(result_x), low_half};
  end

  sram_256x64 u_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable_q),
    .write       (write_q),
    .address     (address_q),
    .write_data  (data_q),
    .read_data   (read_data)
  );

  // Arm the checks below after four cycles of reset
  // Registers start at random values in a gate-level run, so a check before the first reset would judge noise.
  // Only the checks read this counter, so synthesis keeps none of it.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (reset && !reset_cycles[2]) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // Check that no read meets the fill
  always_ff @(posedge clk) begin
    if (reset_cycles[2] && !reset) begin
      assert (!(read_enable && !fill_done_q))
        else $error("twiddle read before the fill is done");
    end
  end

endmodule
