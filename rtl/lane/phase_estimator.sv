// Pilot phase estimator

module phase_estimator (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [1:0]       group_code,
  output logic [2:0]       group_read_index,
  input  logic [18:0]      group_read_corr_i,
  input  logic [18:0]      group_read_corr_q,
  output logic             cordic_valid,
  output logic             cordic_vectoring,
  output logic [25:0]      cordic_x,
  output logic [25:0]      cordic_y,
  output logic [23:0]      cordic_angle,
  input  logic             cordic_result_valid,
  input  logic [25:0]      cordic_result_x,
  input  logic [25:0]      cordic_result_y,
  input  logic [23:0]      cordic_result_angle,
  output logic             done,
  output logic [7:0][15:0] theta,
  output logic [15:0]      theta_mean,
  output logic [15:0]      w0_i,
  output logic [15:0]      w0_q
);

  // Rotate the twiddle table's unit vector, so that w0 is rounded as a twiddle
  localparam logic [25:0] UNIT_X = 26'd318368;

  logic        reading;
  logic        read_valid;
  logic [2:0]  last_group;
  logic [3:0]  returned;
  logic        angle_result;
  logic [15:0] rounded_angle;
  logic [15:0] theta_new;
  logic [15:0] theta_latest;
  logic        latest_valid;
  logic        latest_first;
  logic        latest_last;
  logic [15:0] difference;
  logic [18:0] spread;
  logic [18:0] spread_next;
  logic        mean_ready;
  logic        mean_valid;
  logic [21:0] scaled_x;
  logic [21:0] scaled_y;
  logic [15:0] clamped_x;
  logic [15:0] clamped_y;

  // Step through the groups
  assign last_group = 3'((2 << group_code) - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading          <= 1'b0;
      group_read_index <= '0;
      read_valid       <= 1'b0;
    end else begin
      if (start) begin
        reading          <= 1'b1;
        group_read_index <= '0;
      end else if (reading) begin
        group_read_index <= group_read_index + 1'b1;
        if (group_read_index == last_group) begin
          reading <= 1'b0;
        end
      end
      read_valid <= reading;
    end
  end

  // Request the CORDIC
  always_ff @(posedge clk) begin
    if (reset) begin
      cordic_valid <= 1'b0;
    end else begin
      cordic_valid <= read_valid || mean_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      cordic_vectoring <= 1'b1;
      cordic_x         <= 26'({{5{group_read_corr_i[18]}}, group_read_corr_i, 2'b00});
      cordic_y         <= 26'({{5{group_read_corr_q[18]}}, group_read_corr_q, 2'b00});
      cordic_angle     <= '0;
    end else if (mean_valid) begin
      cordic_vectoring <= 1'b0;
      cordic_x         <= UNIT_X;
      cordic_y         <= '0;
      cordic_angle     <= {-theta_mean, 8'h00};
    end
  end

  // Count the results
  always_ff @(posedge clk) begin
    if (reset) begin
      returned <= '0;
    end else if (start) begin
      returned <= '0;
    end else if (cordic_result_valid) begin
      returned <= returned + 1'b1;
    end
  end

  assign angle_result = cordic_result_valid && (returned <= 4'(last_group));

  // Take each angle
  assign rounded_angle = cordic_result_angle[23:8] + 16'(cordic_result_angle[7]);
  assign theta_new     = rounded_angle - 16'h2000;

  always_ff @(posedge clk) begin
    if (angle_result) begin
      theta[returned[2:0]] <= theta_new;
      theta_latest         <= theta_new;
      latest_first         <= (returned == 4'd0);
      latest_last          <= (returned == 4'(last_group));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      latest_valid <= 1'b0;
    end else begin
      latest_valid <= angle_result;
    end
  end

  // Sum the angle spread
  assign difference  = theta_latest - theta[0];
  assign spread_next = (latest_first ? 19'd0 : spread) + 19'(signed'(difference));

  always_ff @(posedge clk) begin
    if (latest_valid) begin
      spread <= spread_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mean_ready <= 1'b0;
      mean_valid <= 1'b0;
    end else begin
      mean_ready <= latest_valid && latest_last;
      mean_valid <= mean_ready;
    end
  end

  // Take the common phase
  always_ff @(posedge clk) begin
    if (mean_ready) begin
      theta_mean <= theta[0] + 16'($signed(spread) >>> (2'd1 + group_code));
    end
  end

  // Round w0
  assign scaled_x = 22'(($signed(cordic_result_x) + 26'sd8) >>> 4);
  assign scaled_y = 22'(($signed(cordic_result_y) + 26'sd8) >>> 4);

  always_comb begin
    if ($signed(scaled_x) > 22'sd32767) begin
      clamped_x = 16'h7FFF;
    end else if ($signed(scaled_x) < -22'sd32767) begin
      clamped_x = 16'h8001;
    end else begin
      clamped_x = scaled_x[15:0];
    end
    if ($signed(scaled_y) > 22'sd32767) begin
      clamped_y = 16'h7FFF;
    end else if ($signed(scaled_y) < -22'sd32767) begin
      clamped_y = 16'h8001;
    end else begin
      clamped_y = scaled_y[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (cordic_result_valid && !angle_result) begin
      w0_i <= clamped_x;
      w0_q <= clamped_y;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= cordic_result_valid && !angle_result;
    end
  end

endmodule
