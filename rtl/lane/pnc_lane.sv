// Lane of the compensator

module pnc_lane #(
  parameter int NUM_BUTTERFLIES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_pilot,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  input  logic [31:0] csr_ici,
  output logic        csr_fill_done,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Pass codes of lane_control
  localparam logic [3:0] PASS_FILL = 4'd0;
  localparam logic [3:0] PASS_LOAD = 4'd1;
  localparam logic [3:0] PASS_INVERSE = 4'd2;
  localparam logic [3:0] PASS_PILOT = 4'd3;
  localparam logic [3:0] PASS_ESTIMATE = 4'd4;
  localparam logic [3:0] PASS_DEROTATE = 4'd5;
  localparam logic [3:0] PASS_FORWARD = 4'd6;
  localparam logic [3:0] PASS_ICI = 4'd7;
  localparam logic [3:0] PASS_DESPREAD = 4'd8;

  // Cycles from a butterfly's external operand to its exact product
  localparam int BUTTERFLY_PRODUCT_LATENCY = 2;

  localparam int CORDIC_TAG_WIDTH = 9;

  // The bank layouts of the specification cover two butterflies only
  if (NUM_BUTTERFLIES != 2) begin : g_unsupported
    $error("pnc_lane: NUM_BUTTERFLIES = %0d is not supported, the bank layouts are defined for 2", NUM_BUTTERFLIES);
  end

  // Register the reset twice at the lane edge
  logic reset_first;
  logic reset;

  always_ff @(posedge clk) begin
    reset_first <= !rst_n;
    reset <= reset_first;
  end

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

  // Pass control
  logic [3:0]        pass;
  logic              read_set;
  logic [1:0]        size_code;
  logic signed [4:0] pass_shift;
  logic              fill_done;
  logic              load_enable;
  logic              load_done;
  logic [1:0]        load_size_code;
  logic [4:0]        load_exponent;
  logic [1:0]        load_group_code;
  logic              load_group_size;
  logic [15:0]       load_gain;
  logic [31:0]       load_pilot_bits;
  logic [31:0]       load_ici_taps;
  logic [3:0]        load_block_count;
  logic              unload_start;
  logic              unload_done;
  logic [1:0]        unload_size_code;
  logic [4:0]        unload_shift;
  logic signed [11:0] unload_exponent;
  logic [15:0]       unload_gain;
  logic              transform_start;
  logic              transform_inverse;
  logic              transform_done;
  logic [3:0]        transform_block_count;
  logic signed [8:0] transform_exponent_step;
  logic              transform_set_flip;
  logic              pilot_start;
  logic              pilot_done;
  logic              estimate_start;
  logic              estimate_done;
  logic              derotate_start;
  logic              derotate_done;
  logic [3:0]        derotate_block_count;
  logic              ici_start;
  logic              ici_done;
  logic [3:0]        ici_block_count;

  lane_control u_lane_control (
    .clk                     (clk),
    .reset                   (reset),
    .fill_done               (fill_done),
    .pass                    (pass),
    .read_set                (read_set),
    .size_code               (size_code),
    .pass_shift              (pass_shift),
    .load_enable             (load_enable),
    .load_done               (load_done),
    .load_size_code          (load_size_code),
    .load_exponent           (load_exponent),
    .load_gain               (load_gain),
    .load_block_count        (load_block_count),
    .unload_start            (unload_start),
    .unload_done             (unload_done),
    .unload_size_code        (unload_size_code),
    .unload_shift            (unload_shift),
    .unload_exponent         (unload_exponent),
    .unload_gain             (unload_gain),
    .transform_start         (transform_start),
    .transform_inverse       (transform_inverse),
    .transform_done          (transform_done),
    .transform_block_count   (transform_block_count),
    .transform_exponent_step (transform_exponent_step),
    .transform_set_flip      (transform_set_flip),
    .pilot_start             (pilot_start),
    .pilot_done              (pilot_done),
    .estimate_start          (estimate_start),
    .estimate_done           (estimate_done),
    .derotate_start          (derotate_start),
    .derotate_done           (derotate_done),
    .derotate_block_count    (derotate_block_count),
    .ici_start               (ici_start),
    .ici_done                (ici_done),
    .ici_block_count         (ici_block_count)
  );

  // Bank requests of every unit
  logic [3:0]       load_write_enable;
  logic [3:0][7:0]  load_write_address;
  logic [3:0][31:0] load_write_data;
  logic [3:0]       unload_read_enable;
  logic [3:0][7:0]  unload_read_address;
  logic [3:0]       sequencer_read_enable;
  logic [3:0][7:0]  sequencer_read_address;
  logic [3:0]       sequencer_write_enable;
  logic [3:0][7:0]  sequencer_write_address;
  logic [3:0][2:0]  sequencer_write_source;
  logic [3:0][1:0]  operand_select;
  logic [3:0]       pilot_read_enable;
  logic [3:0][7:0]  pilot_read_address;
  logic [3:0]       derotate_read_enable;
  logic [3:0][7:0]  derotate_read_address;
  logic [3:0]       derotate_write_enable;
  logic [3:0][7:0]  derotate_write_address;
  logic [3:0][31:0] derotate_write_data;
  logic [3:0]       ici_read_enable;
  logic [3:0][7:0]  ici_read_address;
  logic [3:0]       ici_write_enable;
  logic [3:0][7:0]  ici_write_address;
  logic [3:0][31:0] ici_write_data;

  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_address;
  logic [3:0][31:0] read_data;
  logic [3:0][31:0] operand;
  logic [3:0]       write_enable;
  logic [3:0][7:0]  write_address;
  logic [3:0][31:0] write_data;
  logic [3:0][2:0]  write_source;
  logic [4:0][31:0] result;

  logic transform_pass;

  assign transform_pass = (pass == PASS_INVERSE) || (pass == PASS_FORWARD) || (pass == PASS_DESPREAD);

  // Select the reader of the pass
  always_comb begin
    read_enable = 4'b0000;
    read_address = sequencer_read_address;
    case (pass)
      PASS_LOAD: begin
        read_enable = unload_read_enable;
        read_address = unload_read_address;
      end
      PASS_INVERSE, PASS_FORWARD, PASS_DESPREAD: begin
        read_enable = sequencer_read_enable;
        read_address = sequencer_read_address;
      end
      PASS_PILOT: begin
        read_enable = pilot_read_enable;
        read_address = pilot_read_address;
      end
      PASS_DEROTATE: begin
        read_enable = derotate_read_enable;
        read_address = derotate_read_address;
      end
      PASS_ICI: begin
        read_enable = ici_read_enable;
        read_address = ici_read_address;
      end
      default: begin
        read_enable = 4'b0000;
      end
    endcase
  end

  // Select the writer of the pass
  always_comb begin
    write_enable = 4'b0000;
    write_address = load_write_address;
    write_data = load_write_data;
    write_source = '0;
    case (pass)
      PASS_LOAD: begin
        write_enable = load_write_enable;
      end
      PASS_INVERSE, PASS_FORWARD, PASS_DESPREAD: begin
        write_enable = sequencer_write_enable;
        write_address = sequencer_write_address;
        write_source = sequencer_write_source;
      end
      PASS_DEROTATE: begin
        write_enable = derotate_write_enable;
        write_address = derotate_write_address;
        write_data = derotate_write_data;
      end
      PASS_ICI: begin
        write_enable = ici_write_enable;
        write_address = ici_write_address;
        write_data = ici_write_data;
      end
      default: begin
        write_enable = 4'b0000;
      end
    endcase
  end

  bank_array u_bank_array (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_set       (read_set),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .operand_select (operand_select),
    .operand        (operand),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_source   (write_source),
    .result         (result)
  );

  // Twiddle table
  logic        twiddle_read_enable;
  logic [7:0]  twiddle_read_address;
  logic [63:0] twiddle_read_data;
  logic        fill_cordic_valid;
  logic [25:0] fill_cordic_x;
  logic [25:0] fill_cordic_y;
  logic [23:0] fill_cordic_angle;
  logic [CORDIC_TAG_WIDTH-1:0] fill_cordic_tag;
  logic        cordic0_out_valid;
  logic [25:0] cordic0_out_x;
  logic [25:0] cordic0_out_y;
  logic [23:0] cordic0_out_z;
  logic [CORDIC_TAG_WIDTH-1:0] cordic0_out_tag;

  twiddle_store u_twiddle_store (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (twiddle_read_enable),
    .read_address (twiddle_read_address),
    .read_data    (twiddle_read_data),
    .fill_done    (fill_done),
    .cordic_valid (fill_cordic_valid),
    .cordic_x     (fill_cordic_x),
    .cordic_y     (fill_cordic_y),
    .cordic_angle (fill_cordic_angle),
    .cordic_tag   (fill_cordic_tag),
    .result_valid (cordic0_out_valid && pass == PASS_FILL),
    .result_x     (cordic0_out_x),
    .result_y     (cordic0_out_y),
    .result_tag   (cordic0_out_tag)
  );

  assign csr_fill_done = fill_done;

  // Transform engine
  logic              sequencer_busy;
  logic              radix3;
  logic              conjugate;
  logic signed [4:0] stage_shift;
  logic [1:0]        twiddle_quarter;
  logic [14:0]       sign_spread_0;
  logic [14:0]       sign_spread_1;
  logic [14:0]       sign_spread_2;

  fft_sequencer u_fft_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .start                (transform_start),
    .inverse              (transform_inverse),
    .size_code            (size_code),
    .shift                (pass_shift),
    .done                 (transform_done),
    .block_count          (transform_block_count),
    .exponent_step        (transform_exponent_step),
    .set_flip             (transform_set_flip),
    .busy                 (sequencer_busy),
    .radix3               (radix3),
    .conjugate            (conjugate),
    .stage_shift          (stage_shift),
    .read_enable          (sequencer_read_enable),
    .read_address         (sequencer_read_address),
    .operand_select       (operand_select),
    .write_enable         (sequencer_write_enable),
    .write_address        (sequencer_write_address),
    .write_source         (sequencer_write_source),
    .twiddle_read_enable  (twiddle_read_enable),
    .twiddle_read_address (twiddle_read_address),
    .twiddle_quarter      (twiddle_quarter),
    .sign_spread_0        (sign_spread_0),
    .sign_spread_1        (sign_spread_1),
    .sign_spread_2        (sign_spread_2)
  );

  // Butterfly operands, from the transform or from the ICI pass
  logic              ici_pass;
  logic              butterfly_active;
  logic              ici_active;
  logic [1:0][31:0]  ici_multiply_b;
  logic [31:0]       w0;
  logic [31:0]       twiddle_word_0;
  logic [31:0]       twiddle_word_1;
  logic [1:0][31:0]  external_b;
  logic [31:0]       shifted_a0;
  logic [31:0]       shifting_b0;
  logic [31:0]       shifting_a1;
  logic [1:0][63:0]  product;
  logic [1:0][31:0]  result_sum;
  logic [1:0][31:0]  result_difference;
  logic [31:0]       z1;
  logic [31:0]       z2;
  logic [31:0]       y0;

  assign ici_pass = (pass == PASS_ICI);
  assign butterfly_active = sequencer_busy || ici_active;
  assign twiddle_word_0 = ici_pass ? w0 : twiddle_read_data[31:0];
  assign twiddle_word_1 = ici_pass ? w0 : (radix3 ? twiddle_read_data[63:32] : twiddle_read_data[31:0]);
  assign external_b[0] = ici_pass ? ici_multiply_b[0] : z1;
  assign external_b[1] = ici_pass ? ici_multiply_b[1] : z2;

  butterfly u_butterfly0 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .active            (butterfly_active),
    .operand_a         (operand[0]),
    .operand_b         (operand[1]),
    .shift             (stage_shift),
    .twiddle_word      (twiddle_word_0),
    .twiddle_conjugate (conjugate && !ici_pass),
    .twiddle_quarter   (twiddle_quarter[0] && !ici_pass),
    .external_operand  (radix3 || ici_pass),
    .external_b        (external_b[0]),
    .round_product     (radix3),
    .shifting_a        (),
    .shifting_b        (shifting_b0),
    .shifted_a         (shifted_a0),
    .product           (product[0]),
    .result_sum        (result_sum[0]),
    .result_difference (result_difference[0]),
    .sign_spread       (sign_spread_0)
  );

  butterfly u_butterfly1 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .active            (butterfly_active),
    .operand_a         (operand[2]),
    .operand_b         (operand[3]),
    .shift             (stage_shift),
    .twiddle_word      (twiddle_word_1),
    .twiddle_conjugate (conjugate && !ici_pass),
    .twiddle_quarter   (twiddle_quarter[1] && !ici_pass),
    .external_operand  (radix3 || ici_pass),
    .external_b        (external_b[1]),
    .round_product     (radix3),
    .shifting_a        (shifting_a1),
    .shifting_b        (),
    .shifted_a         (),
    .product           (product[1]),
    .result_sum        (result_sum[1]),
    .result_difference (result_difference[1]),
    .sign_spread       (sign_spread_1)
  );

  radix3_core u_radix3_core (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .active        (sequencer_busy && radix3),
    .inverse       (!conjugate),
    .shifting_b    (shifting_b0),
    .shifting_c    (shifting_a1),
    .shifted_a     (shifted_a0),
    .z1            (z1),
    .z2            (z2),
    .y0            (y0),
    .sign_spread   (sign_spread_2)
  );

  assign result = {y0, result_difference[1], result_sum[1], result_difference[0], result_sum[0]};

  // Load and unload
  lane_load u_lane_load (
    .clk            (clk),
    .reset          (reset),
    .load_enable    (load_enable),
    .fill_done      (fill_done),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_pilot       (in_pilot),
    .csr_ici        (csr_ici),
    .write_enable   (load_write_enable),
    .write_address  (load_write_address),
    .write_data     (load_write_data),
    .done           (load_done),
    .block_count    (load_block_count),
    .size_code      (load_size_code),
    .block_exponent (load_exponent),
    .group_code     (load_group_code),
    .group_size     (load_group_size),
    .gain_mean      (load_gain),
    .pilot_bits     (load_pilot_bits),
    .ici_taps       (load_ici_taps)
  );

  lane_unload #(
    .EXPONENT_WIDTH (12)
  ) u_lane_unload (
    .clk          (clk),
    .reset        (reset),
    .start        (unload_start),
    .size_code    (unload_size_code),
    .shift        (unload_shift),
    .exponent     (unload_exponent),
    .gain_mean    (unload_gain),
    .read_enable  (unload_read_enable),
    .read_address (unload_read_address),
    .read_data    (read_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .done         (unload_done)
  );

  // Pilots and angles
  logic [2:0]       group_read_index;
  logic [18:0]      group_read_corr_i;
  logic [18:0]      group_read_corr_q;
  logic [7:0][15:0] theta;
  logic [15:0]      theta_mean;
  logic             estimate_cordic_valid;
  logic             estimate_cordic_vectoring;
  logic [25:0]      estimate_cordic_x;
  logic [25:0]      estimate_cordic_y;
  logic [23:0]      estimate_cordic_angle;

  pilot_correlator u_pilot_correlator (
    .clk               (clk),
    .reset             (reset),
    .start             (pilot_start),
    .size_code         (size_code),
    .group_code        (load_group_code),
    .group_size        (load_group_size),
    .pilot_bits        (load_pilot_bits),
    .read_enable       (pilot_read_enable),
    .read_address      (pilot_read_address),
    .read_data         (read_data),
    .done              (pilot_done),
    .group_read_index  (group_read_index),
    .group_read_corr_i (group_read_corr_i),
    .group_read_corr_q (group_read_corr_q)
  );

  phase_estimator u_phase_estimator (
    .clk                 (clk),
    .reset               (reset),
    .start               (estimate_start),
    .group_code          (load_group_code),
    .group_read_index    (group_read_index),
    .group_read_corr_i   (group_read_corr_i),
    .group_read_corr_q   (group_read_corr_q),
    .cordic_valid        (estimate_cordic_valid),
    .cordic_vectoring    (estimate_cordic_vectoring),
    .cordic_x            (estimate_cordic_x),
    .cordic_y            (estimate_cordic_y),
    .cordic_angle        (estimate_cordic_angle),
    .cordic_result_valid (cordic0_out_valid && pass == PASS_ESTIMATE),
    .cordic_result_x     (cordic0_out_x),
    .cordic_result_y     (cordic0_out_y),
    .cordic_result_angle (cordic0_out_z),
    .done                (estimate_done),
    .theta               (theta),
    .theta_mean          (theta_mean),
    .w0_i                (w0[15:0]),
    .w0_q                (w0[31:16])
  );

  // Interpolation and derotation
  logic        angle_ready;
  logic        angle_advance;
  logic [23:0] angle0;
  logic [23:0] angle1;
  logic        derotate_cordic0_valid;
  logic [25:0] derotate_cordic0_x;
  logic [25:0] derotate_cordic0_y;
  logic [23:0] derotate_cordic0_angle;
  logic        derotate_cordic1_valid;
  logic [25:0] derotate_cordic1_x;
  logic [25:0] derotate_cordic1_y;
  logic [23:0] derotate_cordic1_angle;
  logic        cordic1_out_valid;
  logic [25:0] cordic1_out_x;
  logic [25:0] cordic1_out_y;

  phase_interpolator u_phase_interpolator (
    .clk        (clk),
    .reset      (reset),
    .start      (derotate_start),
    .size_code  (size_code),
    .group_code (load_group_code),
    .theta      (theta),
    .ready      (angle_ready),
    .advance    (angle_advance),
    .angle0     (angle0),
    .angle1     (angle1)
  );

  derotator u_derotator (
    .clk                  (clk),
    .reset                (reset),
    .start                (derotate_start),
    .size_code            (size_code),
    .shift                (pass_shift),
    .theta_mean           (theta_mean),
    .read_enable          (derotate_read_enable),
    .read_address         (derotate_read_address),
    .read_data            (read_data),
    .write_enable         (derotate_write_enable),
    .write_address        (derotate_write_address),
    .write_data           (derotate_write_data),
    .angle_ready          (angle_ready),
    .angle_advance        (angle_advance),
    .angle0               (angle0),
    .angle1               (angle1),
    .cordic0_valid        (derotate_cordic0_valid),
    .cordic0_x            (derotate_cordic0_x),
    .cordic0_y            (derotate_cordic0_y),
    .cordic0_angle        (derotate_cordic0_angle),
    .cordic0_result_valid (cordic0_out_valid && pass == PASS_DEROTATE),
    .cordic0_result_x     (cordic0_out_x),
    .cordic0_result_y     (cordic0_out_y),
    .cordic1_valid        (derotate_cordic1_valid),
    .cordic1_x            (derotate_cordic1_x),
    .cordic1_y            (derotate_cordic1_y),
    .cordic1_angle        (derotate_cordic1_angle),
    .cordic1_result_valid (cordic1_out_valid),
    .cordic1_result_x     (cordic1_out_x),
    .cordic1_result_y     (cordic1_out_y),
    .done                 (derotate_done),
    .block_count          (derotate_block_count)
  );

  // CORDIC 0 serves the fill, the angles and derotation half 0
  logic        cordic0_in_valid;
  logic        cordic0_in_vectoring;
  logic [25:0] cordic0_in_x;
  logic [25:0] cordic0_in_y;
  logic [23:0] cordic0_in_z;
  logic [CORDIC_TAG_WIDTH-1:0] cordic0_in_tag;

  always_comb begin
    cordic0_in_valid = 1'b0;
    cordic0_in_vectoring = 1'b0;
    cordic0_in_x = derotate_cordic0_x;
    cordic0_in_y = derotate_cordic0_y;
    cordic0_in_z = derotate_cordic0_angle;
    cordic0_in_tag = '0;
    case (pass)
      PASS_FILL: begin
        cordic0_in_valid = fill_cordic_valid;
        cordic0_in_x = fill_cordic_x;
        cordic0_in_y = fill_cordic_y;
        cordic0_in_z = fill_cordic_angle;
        cordic0_in_tag = fill_cordic_tag;
      end
      PASS_ESTIMATE: begin
        cordic0_in_valid = estimate_cordic_valid;
        cordic0_in_vectoring = estimate_cordic_vectoring;
        cordic0_in_x = estimate_cordic_x;
        cordic0_in_y = estimate_cordic_y;
        cordic0_in_z = estimate_cordic_angle;
      end
      PASS_DEROTATE: begin
        cordic0_in_valid = derotate_cordic0_valid;
      end
      default: begin
        cordic0_in_valid = 1'b0;
      end
    endcase
  end

  cordic #(
    .TAG_WIDTH (CORDIC_TAG_WIDTH)
  ) u_cordic0 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (cordic0_in_valid),
    .in_vectoring (cordic0_in_vectoring),
    .in_x         (cordic0_in_x),
    .in_y         (cordic0_in_y),
    .in_z         (cordic0_in_z),
    .in_tag       (cordic0_in_tag),
    .out_valid    (cordic0_out_valid),
    .out_x        (cordic0_out_x),
    .out_y        (cordic0_out_y),
    .out_z        (cordic0_out_z),
    .out_tag      (cordic0_out_tag)
  );

  cordic #(
    .TAG_WIDTH (CORDIC_TAG_WIDTH)
  ) u_cordic1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (derotate_cordic1_valid && pass == PASS_DEROTATE),
    .in_vectoring (1'b0),
    .in_x         (derotate_cordic1_x),
    .in_y         (derotate_cordic1_y),
    .in_z         (derotate_cordic1_angle),
    .in_tag       ('0),
    .out_valid    (cordic1_out_valid),
    .out_x        (cordic1_out_x),
    .out_y        (cordic1_out_y),
    .out_z        (),
    .out_tag      ()
  );

  // Common phase and ICI
  ici_canceller #(
    .PRODUCT_LATENCY (BUTTERFLY_PRODUCT_LATENCY)
  ) u_ici_canceller (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .start         (ici_start),
    .size_code     (size_code),
    .shift         (pass_shift),
    .ici_taps      (load_ici_taps),
    .read_enable   (ici_read_enable),
    .read_address  (ici_read_address),
    .read_data     (read_data),
    .write_enable  (ici_write_enable),
    .write_address (ici_write_address),
    .write_data    (ici_write_data),
    .multiply_b    (ici_multiply_b),
    .product       (product),
    .active        (ici_active),
    .done          (ici_done),
    .block_count   (ici_block_count)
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

  // Check the product latency that the ICI canceller relies on
  function automatic logic [63:0] exact_product(input logic [31:0] operand_b, input logic [31:0] twiddle);
    logic signed [31:0] real_part;
    logic signed [31:0] imag_part;
    real_part = 32'($signed(operand_b[15:0]) * $signed(twiddle[15:0])) - 32'($signed(operand_b[31:16]) * $signed(twiddle[31:16]));
    imag_part = 32'($signed(operand_b[15:0]) * $signed(twiddle[31:16])) + 32'($signed(operand_b[31:16]) * $signed(twiddle[15:0]));
    exact_product = {imag_part, real_part};
  endfunction

  always_ff @(posedge clk) begin
    if (reset_cycles[2] && !reset && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3) && !$past(reset, 4)
        && $past(ici_active, 1) && $past(ici_active, 2) && $past(ici_active, 3) && $past(ici_active, 4)
        && $past(ici_pass, 4)) begin
      assert (product[0] == exact_product($past(ici_multiply_b[0], BUTTERFLY_PRODUCT_LATENCY), w0)
              && product[1] == exact_product($past(ici_multiply_b[1], BUTTERFLY_PRODUCT_LATENCY), w0))
        else $error("butterfly product not %0d cycles after its operand", BUTTERFLY_PRODUCT_LATENCY);
    end
  end

  // Check that only the selected units use the banks
  always_ff @(posedge clk) begin
    if (reset_cycles[2] && !reset) begin
      assert (unload_read_enable == 4'b0000 || pass == PASS_LOAD)
        else $error("unload read outside its pass");
      assert (load_write_enable == 4'b0000 || pass == PASS_LOAD)
        else $error("load write outside its pass");
      assert ((sequencer_read_enable == 4'b0000 && sequencer_write_enable == 4'b0000) || transform_pass)
        else $error("transform bank access outside its pass");
      assert (pilot_read_enable == 4'b0000 || pass == PASS_PILOT)
        else $error("pilot read outside its pass");
      assert ((derotate_read_enable == 4'b0000 && derotate_write_enable == 4'b0000) || pass == PASS_DEROTATE)
        else $error("derotation bank access outside its pass");
      assert ((ici_read_enable == 4'b0000 && ici_write_enable == 4'b0000) || ici_pass)
        else $error("ICI bank access outside its pass");
    end
  end

endmodule
