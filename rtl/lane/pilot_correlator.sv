// Pilot group correlator

module pilot_correlator (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [1:0]       size_code,
  input  logic [1:0]       group_code,
  input  logic             group_size,
  input  logic [31:0]      pilot_bits,
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  input  logic [3:0][31:0] read_data,
  output logic             done,
  input  logic [2:0]       group_read_index,
  output logic [18:0]      group_read_corr_i,
  output logic [18:0]      group_read_corr_q
);

  logic             reading;
  logic [2:0]       group;
  logic [1:0]       sample;
  logic [2:0]       last_group;
  logic [1:0]       last_sample;
  logic [2:0]       half_length;
  logic signed [2:0] offset;
  logic [7:0]       center;
  logic [7:0]       element;
  logic [1:0]       subsequence;
  logic [7:0]       reversed;
  logic [7:0]       position;
  logic [4:0]       pilot_index;

  logic [2:0]       read_valid;
  logic [2:0][1:0]  read_bank;
  logic [2:0]       read_first;
  logic [2:0]       read_last;
  logic [2:0]       read_odd;
  logic [2:0]       read_negate;
  logic [2:0][2:0]  read_group;

  logic             term_valid;
  logic             term_first;
  logic             term_last;
  logic             term_odd;
  logic             term_negate;
  logic [2:0]       term_group;
  logic [31:0]      term_sample;
  logic [15:0]      term_i;
  logic [15:0]      term_q;
  logic             negate_i;
  logic             negate_q;
  logic [18:0]      sum_i;
  logic [18:0]      sum_q;
  logic [18:0]      accumulator_i;
  logic [18:0]      accumulator_q;

  logic [7:0][18:0] corr_i;
  logic [7:0][18:0] corr_q;
  logic [2:0]       read_index;

  // Step through the groups
  assign last_group  = 3'((2 << group_code) - 1);
  assign last_sample = group_size ? 2'd3 : 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      group   <= '0;
      sample  <= '0;
    end else if (start) begin
      reading <= 1'b1;
      group   <= '0;
      sample  <= '0;
    end else if (reading) begin
      if (sample == last_sample) begin
        sample <= '0;
        group  <= group + 1'b1;
        if (group == last_group) begin
          reading <= 1'b0;
        end
      end else begin
        sample <= sample + 1'b1;
      end
    end
  end

  // Locate the pilot sample
  // Every group center g*D + D/2 is a multiple of 3, so t = 3c + j - S/2 splits into q and r without a divider.
  assign half_length = group_size ? 3'd2 : 3'd1;
  assign offset      = $signed({1'b0, sample}) - $signed(half_length);
  assign center      = {4'b0000, group, 1'b1} << (3'(size_code) + 3'd3 - 3'(group_code));
  assign element     = offset[2] ? center - 1'b1 : center;

  always_comb begin
    case (offset)
      -3'sd2:  subsequence = 2'd1;
      -3'sd1:  subsequence = 2'd2;
      3'sd0:   subsequence = 2'd0;
      default: subsequence = 2'd1;
    endcase
  end

  // Address the output layout
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      reversed[i] = element[7 - i];
    end
  end

  assign position    = reversed >> (2'd3 - size_code);
  assign pilot_index = group_size ? {group, sample} : {1'b0, group, sample[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
    end else begin
      read_enable <= reading ? 4'(1 << position[1:0]) : 4'b0000;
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
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    read_bank   <= {read_bank[1:0], position[1:0]};
    read_first  <= {read_first[1:0], sample == 2'd0};
    read_last   <= {read_last[1:0], sample == last_sample};
    read_odd    <= {read_odd[1:0], offset[0]};
    read_negate <= {read_negate[1:0], pilot_bits[pilot_index]};
    read_group  <= {read_group[1:0], group};
  end

  // Register the pilot sample
  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= read_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    term_sample <= read_data[read_bank[2]];
    term_first  <= read_first[2];
    term_last   <= read_last[2];
    term_odd    <= read_odd[2];
    term_negate <= read_negate[2];
    term_group  <= read_group[2];
  end

  // Remove the pilot modulation
  assign term_i   = term_odd ? term_sample[31:16] : term_sample[15:0];
  assign term_q   = term_odd ? term_sample[15:0] : term_sample[31:16];
  assign negate_i = term_negate;
  assign negate_q = term_negate ^ term_odd;
  assign sum_i    = (term_first ? 19'd0 : accumulator_i) + (negate_i ? -19'(signed'(term_i)) : 19'(signed'(term_i)));
  assign sum_q    = (term_first ? 19'd0 : accumulator_q) + (negate_q ? -19'(signed'(term_q)) : 19'(signed'(term_q)));

  always_ff @(posedge clk) begin
    if (term_valid) begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  // Write the group register file
  always_ff @(posedge clk) begin
    if (term_valid && term_last) begin
      corr_i[term_group] <= sum_i;
      corr_q[term_group] <= sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= term_valid && term_last && (term_group == last_group);
    end
  end

  // Read the group registers
  always_ff @(posedge clk) begin
    read_index <= group_read_index;
  end

  assign group_read_corr_i = corr_i[read_index];
  assign group_read_corr_q = corr_q[read_index];

endmodule
