// Lane pass control

module lane_control (
  input  logic              clk,
  input  logic              reset,
  input  logic              fill_done,
  output logic [3:0]        pass,
  output logic              read_set,
  output logic [1:0]        size_code,
  output logic signed [4:0] pass_shift,
  output logic              load_enable,
  input  logic              load_done,
  input  logic [1:0]        load_size_code,
  input  logic [4:0]        load_exponent,
  input  logic [15:0]       load_gain,
  input  logic [3:0]        load_block_count,
  output logic              unload_start,
  input  logic              unload_done,
  output logic [1:0]        unload_size_code,
  output logic [4:0]        unload_shift,
  output logic signed [11:0] unload_exponent,
  output logic [15:0]       unload_gain,
  output logic              transform_start,
  output logic              transform_inverse,
  input  logic              transform_done,
  input  logic [3:0]        transform_block_count,
  input  logic signed [8:0] transform_exponent_step,
  input  logic              transform_set_flip,
  output logic              pilot_start,
  input  logic              pilot_done,
  output logic              estimate_start,
  input  logic              estimate_done,
  output logic              derotate_start,
  input  logic              derotate_done,
  input  logic [3:0]        derotate_block_count,
  output logic              ici_start,
  input  logic              ici_done,
  input  logic [3:0]        ici_block_count
);

  // Pass codes, shared with the lane's multiplexers
  localparam logic [3:0] PASS_FILL = 4'd0;
  localparam logic [3:0] PASS_LOAD = 4'd1;
  localparam logic [3:0] PASS_INVERSE = 4'd2;
  localparam logic [3:0] PASS_PILOT = 4'd3;
  localparam logic [3:0] PASS_ESTIMATE = 4'd4;
  localparam logic [3:0] PASS_DEROTATE = 4'd5;
  localparam logic [3:0] PASS_FORWARD = 4'd6;
  localparam logic [3:0] PASS_ICI = 4'd7;
  localparam logic [3:0] PASS_DESPREAD = 4'd8;

  // Read guards
  localparam logic signed [4:0] GUARD_TRANSFORM = 5'sd3;
  localparam logic signed [4:0] GUARD_DEROTATE = 5'sd1;
  localparam logic signed [4:0] GUARD_ICI = 5'sd3;

  logic [3:0]         pass_q;
  logic               start_q;
  logic               load_complete;
  logic               unload_busy_q;
  logic               read_set_q;
  logic signed [11:0] exponent;
  logic [3:0]         count;
  logic [1:0]         size_code_q;
  logic signed [4:0]  pass_shift_q;
  logic [1:0]         unload_size_code_q;
  logic [4:0]         unload_shift_q;
  logic signed [11:0] unload_exponent_q;
  logic [15:0]        unload_gain_q;

  function automatic logic signed [4:0] guarded_shift(input logic [3:0] block_count, input logic signed [4:0] guard);
    guarded_shift = $signed({1'b0, block_count}) - guard;
  endfunction

  // Exponent and count after a transform
  logic signed [11:0] transform_exponent;

  assign transform_exponent = exponent - 12'(transform_exponent_step);

  // Pass sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_q <= PASS_FILL;
      start_q <= 1'b0;
      load_complete <= 1'b0;
      unload_busy_q <= 1'b0;
      exponent <= 12'sd0;
      count <= 4'd0;
      size_code_q <= 2'd0;
      pass_shift_q <= 5'sd0;
    end else begin
      start_q <= 1'b0;
      if (unload_done) begin
        unload_busy_q <= 1'b0;
      end

      case (pass_q)
        PASS_FILL: begin
          if (fill_done) begin
            pass_q <= PASS_LOAD;
          end
        end

        PASS_LOAD: begin
          if (load_done) begin
            load_complete <= 1'b1;
            exponent <= 12'($signed(load_exponent));
            count <= load_block_count;
            size_code_q <= load_size_code;
          end
          if (load_complete && !unload_busy_q) begin
            load_complete <= 1'b0;
            pass_q <= PASS_INVERSE;
            start_q <= 1'b1;
            pass_shift_q <= guarded_shift(count, GUARD_TRANSFORM);
          end
        end

        PASS_INVERSE: begin
          if (transform_done) begin
            exponent <= transform_exponent;
            count <= transform_block_count;
            pass_q <= PASS_PILOT;
            start_q <= 1'b1;
          end
        end

        PASS_PILOT: begin
          if (pilot_done) begin
            pass_q <= PASS_ESTIMATE;
            start_q <= 1'b1;
          end
        end

        PASS_ESTIMATE: begin
          if (estimate_done) begin
            pass_q <= PASS_DEROTATE;
            start_q <= 1'b1;
            pass_shift_q <= guarded_shift(count, GUARD_DEROTATE);
          end
        end

        PASS_DEROTATE: begin
          if (derotate_done) begin
            exponent <= exponent - 12'(pass_shift_q);
            count <= derotate_block_count;
            pass_q <= PASS_FORWARD;
            start_q <= 1'b1;
            pass_shift_q <= guarded_shift(derotate_block_count, GUARD_TRANSFORM);
          end
        end

        PASS_FORWARD: begin
          if (transform_done) begin
            exponent <= transform_exponent;
            count <= transform_block_count;
            pass_q <= PASS_ICI;
            start_q <= 1'b1;
            pass_shift_q <= guarded_shift(transform_block_count, GUARD_ICI);
          end
        end

        PASS_ICI: begin
          if (ici_done) begin
            exponent <= exponent - 12'(pass_shift_q);
            count <= ici_block_count;
            pass_q <= PASS_DESPREAD;
            start_q <= 1'b1;
            pass_shift_q <= guarded_shift(ici_block_count, GUARD_TRANSFORM);
          end
        end

        PASS_DESPREAD: begin
          if (transform_done) begin
            exponent <= transform_exponent;
            count <= transform_block_count;
            unload_busy_q <= 1'b1;
            pass_q <= PASS_LOAD;
          end
        end

        default: begin
          pass_q <= PASS_FILL;
        end
      endcase
    end
  end

  // Unload parameters, held while the next allocation loads
  always_ff @(posedge clk) begin
    if (reset) begin
      unload_size_code_q <= 2'd0;
      unload_shift_q <= 5'd0;
      unload_exponent_q <= 12'sd0;
      unload_gain_q <= 16'd0;
    end else if (pass_q == PASS_DESPREAD && transform_done) begin
      unload_size_code_q <= size_code_q;
      unload_shift_q <= {1'b0, transform_block_count};
      unload_exponent_q <= transform_exponent;
      unload_gain_q <= load_gain;
    end
  end

  // Bank set, flipped after every pass that writes
  logic load_flip;
  logic pass_flip;

  assign load_flip = (pass_q == PASS_LOAD) && load_complete && !unload_busy_q;
  assign pass_flip = (pass_q == PASS_DEROTATE && derotate_done) || (pass_q == PASS_ICI && ici_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_set_q <= 1'b0;
    end else if (load_flip || pass_flip || transform_set_flip) begin
      read_set_q <= !read_set_q;
    end
  end

  // Unit starts
  logic transform_pass;

  assign transform_pass = (pass_q == PASS_INVERSE) || (pass_q == PASS_FORWARD) || (pass_q == PASS_DESPREAD);

  assign transform_start = start_q && transform_pass;
  assign transform_inverse = (pass_q != PASS_FORWARD);
  assign pilot_start = start_q && (pass_q == PASS_PILOT);
  assign estimate_start = start_q && (pass_q == PASS_ESTIMATE);
  assign derotate_start = start_q && (pass_q == PASS_DEROTATE);
  assign ici_start = start_q && (pass_q == PASS_ICI);

  // Unload starts as the last transform ends
  logic unload_start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      unload_start_q <= 1'b0;
    end else begin
      unload_start_q <= (pass_q == PASS_DESPREAD) && transform_done;
    end
  end

  assign unload_start = unload_start_q;
  assign load_enable = (pass_q == PASS_LOAD) && !load_complete && !load_done;

  assign pass = pass_q;
  assign read_set = read_set_q;
  assign size_code = size_code_q;
  assign pass_shift = pass_shift_q;
  assign unload_size_code = unload_size_code_q;
  assign unload_shift = unload_shift_q;
  assign unload_exponent = unload_exponent_q;
  assign unload_gain = unload_gain_q;

endmodule
