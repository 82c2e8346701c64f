// Per-sample phase interpolator

module phase_interpolator (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [1:0]       size_code,
  input  logic [1:0]       group_code,
  input  logic [7:0][15:0] theta,
  output logic             ready,
  input  logic             advance,
  output logic [23:0]      angle0,
  output logic [23:0]      angle1
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    SETTLE,
    ANCHOR,
    RUN
  } state_t;

  state_t           state;
  logic [2:0]       group;
  logic [2:0]       half_groups;
  logic [2:0]       last_group;
  logic [2:0]       last_slope;
  logic [2:0]       group_step;
  logic [2:0]       high_group;
  logic [2:0]       jd;
  logic [8:0]       length;
  logic [8:0]       half_length;
  logic [8:0]       remaining;
  logic             center;

  logic [15:0]      theta_low;
  logic [15:0]      theta_high;
  logic [6:0][20:0] slope;
  logic [20:0]      slope_low;
  logic [20:0]      slope_high;

  logic [1:0]       slope_valid;
  logic [1:0][2:0]  slope_group;
  logic [15:0]      difference;
  logic [22:0]      difference_85;
  logic [30:0]      difference_21845;
  logic [15:0]      theta_middle;
  logic [20:0]      slope_middle;
  logic [23:0]      anchor;

  logic [23:0]      slope0;
  logic [23:0]      slope1;

  // Place the group centers
  assign jd          = 3'(size_code) + 3'd4 - 3'(group_code);
  assign half_groups = 3'(1 << group_code);
  assign last_group  = 3'((2 << group_code) - 1);
  assign last_slope  = last_group - 1'b1;
  assign length      = 9'(3 << jd);
  assign half_length = 9'(3 << (jd - 1'b1));
  assign center      = (state == RUN) && advance && (remaining == 9'd1);
  assign ready       = (state == RUN);

  // Select the group operands
  assign group_step = (state == PREPARE) ? 3'd1 : half_groups;
  assign high_group = group + group_step;
  assign theta_low  = theta[group];
  assign theta_high = theta[high_group];
  assign slope_low  = slope[group];
  assign slope_high = slope[high_group];

  // Sequence the pass
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      group <= '0;
    end else if (start) begin
      state <= PREPARE;
      group <= '0;
    end else begin
      case (state)
        PREPARE: begin
          if (group == last_slope) begin
            state <= SETTLE;
          end else begin
            group <= group + 1'b1;
          end
        end
        SETTLE: begin
          if (slope_valid == 2'b00) begin
            state <= ANCHOR;
          end
        end
        ANCHOR: begin
          state <= RUN;
          group <= '0;
        end
        RUN: begin
          if (center) begin
            group <= group + 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take each slope
  always_ff @(posedge clk) begin
    if (reset) begin
      slope_valid <= '0;
    end else begin
      slope_valid <= {slope_valid[0], state == PREPARE};
    end
  end

  always_ff @(posedge clk) begin
    slope_group   <= {slope_group[0], group};
    difference    <= theta_high - theta_low;
    difference_85 <= 23'(signed'(difference)) + (23'(signed'(difference)) << 2)
                   + (23'(signed'(difference)) << 4) + (23'(signed'(difference)) << 6);
  end

  assign difference_21845 = 31'(signed'(difference_85)) + (31'(signed'(difference_85)) << 8);

  always_ff @(posedge clk) begin
    if (slope_valid[1]) begin
      slope[slope_group[1]] <= 21'($signed(difference_21845) >>> (5'(jd) + 5'd8));
    end
  end

  // Anchor the second half
  // Sample M/2 lies D/2 = 3 * 2**(jd-1) past center G/2-1, so its angle needs only shifts and adds.
  always_comb begin
    case (group_code)
      2'd0: begin
        theta_middle = theta[0];
        slope_middle = slope[0];
      end
      2'd1: begin
        theta_middle = theta[1];
        slope_middle = slope[1];
      end
      default: begin
        theta_middle = theta[3];
        slope_middle = slope[3];
      end
    endcase
  end

  assign anchor = {theta_middle, 8'h00} + (24'(signed'(slope_middle)) << jd) + (24'(signed'(slope_middle)) << (jd - 1'b1));

  // Step both angles
  always_ff @(posedge clk) begin
    if (state == ANCHOR) begin
      angle0    <= {theta[0], 8'h00};
      angle1    <= anchor;
      slope0    <= '0;
      slope1    <= 24'(signed'(slope_middle));
      remaining <= half_length;
    end else if (center) begin
      angle0    <= {theta_low, 8'h00};
      angle1    <= {theta_high, 8'h00};
      slope0    <= 24'(signed'(slope_low));
      slope1    <= (high_group == last_group) ? 24'd0 : 24'(signed'(slope_high));
      remaining <= length;
    end else if (ready && advance) begin
      angle0    <= angle0 + slope0;
      angle1    <= angle1 + slope1;
      remaining <= remaining - 1'b1;
    end
  end

endmodule
