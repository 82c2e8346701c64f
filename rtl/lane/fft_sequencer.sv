// Transform sequencer

module fft_sequencer (
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  logic              inverse,
  input  logic [1:0]        size_code,
  input  logic signed [4:0] shift,
  output logic              done,
  output logic [3:0]        block_count,
  output logic signed [8:0] exponent_step,
  output logic              set_flip,
  output logic              busy,
  output logic              radix3,
  output logic              conjugate,
  output logic signed [4:0] stage_shift,
  output logic [3:0]        read_enable,
  output logic [3:0][7:0]   read_address,
  output logic [3:0][1:0]   operand_select,
  output logic [3:0]        write_enable,
  output logic [3:0][7:0]   write_address,
  output logic [3:0][2:0]   write_source,
  output logic              twiddle_read_enable,
  output logic [7:0]        twiddle_read_address,
  output logic [1:0]        twiddle_quarter,
  input  logic [14:0]       sign_spread_0,
  input  logic [14:0]       sign_spread_1,
  input  logic [14:0]       sign_spread_2
);

  // Edges from a bank taking the read address to a bank taking the result
  localparam int READ_TO_WRITE_EDGES = 7;

  logic        draining;
  logic [3:0]  stage;
  logic [7:0]  issue_index;
  logic [2:0]  drain_count;
  logic [3:0]  log_size;
  logic        inverse_q;
  logic        stage_begin;
  logic        done_q;
  logic [14:0] spread;
  logic [3:0]  count;
  logic signed [4:0] stage_shift_q;
  logic signed [8:0] exponent_step_q;
  logic [8:1]  valid_delay;
  logic [6:1][7:0] index_delay;
  logic [3:0]       write_enable_q;
  logic [3:0][7:0]  write_address_q;
  logic [3:0][2:0]  write_source_q;

  // Stage constants
  logic        issue_valid;
  logic        first_radix2;
  logic        last_stage;
  logic [3:0]  span_bit;
  logic [2:0]  quarter_shift;
  logic [7:0]  quarter_mask;
  logic [7:0]  last_index;

  assign issue_valid = busy && !draining;
  assign radix3 = (stage == 4'd0);
  assign first_radix2 = (stage == 4'd1);
  assign last_stage = (stage == log_size);
  assign span_bit = log_size - stage;
  assign quarter_shift = 3'(log_size - 4'd2);
  assign quarter_mask = (8'd1 << quarter_shift) - 8'd1;
  assign last_index = radix3 ? 8'((9'd1 << log_size) - 9'd1) : 8'(9'd3 * (9'(quarter_mask) + 9'd1) - 9'd1);

  function automatic logic parity(input logic [7:0] value);
    parity = ^value;
  endfunction

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reverse6[bit_index] = value[5 - bit_index];
    end
  endfunction

  // Stage and issue counters
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      draining <= 1'b0;
      stage <= 4'd0;
      issue_index <= 8'd0;
      drain_count <= 3'd0;
      log_size <= 4'd5;
      inverse_q <= 1'b0;
      stage_begin <= 1'b0;
      done_q <= 1'b0;
    end else begin
      stage_begin <= 1'b0;
      done_q <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        draining <= 1'b0;
        stage <= 4'd0;
        issue_index <= 8'd0;
        drain_count <= 3'd0;
        log_size <= 4'd5 + 4'(size_code);
        inverse_q <= inverse;
      end else if (busy && !draining) begin
        if (issue_index == last_index) begin
          draining <= 1'b1;
          drain_count <= 3'd0;
        end else begin
          issue_index <= issue_index + 8'd1;
        end
      end else if (busy) begin
        drain_count <= drain_count + 3'd1;
        if (drain_count == 3'd7) begin
          draining <= 1'b0;
          issue_index <= 8'd0;
          if (last_stage) begin
            busy <= 1'b0;
            done_q <= 1'b1;
          end else begin
            stage <= stage + 4'd1;
            stage_begin <= 1'b1;
          end
        end
      end
    end
  end

  assign done = done_q;
  assign conjugate = !inverse_q;

  // Flip the bank sets after the last write of a stage and before the next read
  assign set_flip = busy && draining && (drain_count == 3'd7);

  // Block shift and exponent of each stage
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_shift_q <= 5'sd0;
      exponent_step_q <= 9'sd0;
    end else if (start) begin
      stage_shift_q <= shift;
      exponent_step_q <= 9'(shift);
    end else if (stage_begin) begin
      stage_shift_q <= $signed({1'b0, count}) - 5'sd2;
      exponent_step_q <= exponent_step_q + 9'($signed({1'b0, count}) - 5'sd2);
    end
  end

  assign stage_shift = stage_shift_q;
  assign exponent_step = exponent_step_q;

  // Issue pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[7:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    index_delay <= {index_delay[5:1], issue_index};
  end

  // Read requests
  always_comb begin
    read_enable = 4'b0000;
    read_address = '0;
    if (issue_valid && radix3) begin
      for (int offset = 0; offset < 3; offset++) begin
        read_enable[2'(issue_index[1:0] + 2'(offset))] = 1'b1;
        read_address[2'(issue_index[1:0] + 2'(offset))] = (8'(offset) << quarter_shift) | (issue_index >> 2);
      end
    end else if (issue_valid) begin
      read_enable = 4'b1111;
      read_address = {4{issue_index}};
    end
  end

  // Operand selects when the read data arrives
  logic [7:0] select_index;
  logic       select_swap;

  assign select_index = index_delay[2];
  assign select_swap = parity(select_index & quarter_mask) ^ ((select_index >> quarter_shift) != 8'd0);

  always_comb begin
    if (radix3) begin
      for (int index = 0; index < 4; index++) begin
        operand_select[index] = select_index[1:0] + 2'(index);
      end
    end else begin
      operand_select[0] = {1'b0, select_swap};
      operand_select[1] = {1'b0, !select_swap};
      operand_select[2] = {1'b1, !select_swap};
      operand_select[3] = {1'b1, select_swap};
    end
  end

  // Twiddle requests, one cycle later for the radix-3 stage
  logic [5:0] twiddle_within;

  assign twiddle_within = 6'(issue_index & quarter_mask);

  always_comb begin
    if (radix3) begin
      twiddle_read_enable = valid_delay[1];
      twiddle_read_address = index_delay[1] << (4'd8 - log_size);
    end else begin
      twiddle_read_enable = issue_valid;
      twiddle_read_address = first_radix2 ? 8'd0
                           : 8'(3 * 8'((8'(reverse6(twiddle_within)) << span_bit) & 8'd63));
    end
  end

  // Quarter turns when the twiddle is prepared
  logic twiddle_upper;

  assign twiddle_upper = ((index_delay[3] >> quarter_shift) == 8'd2);
  assign twiddle_quarter = (radix3 || first_radix2) ? 2'b00 : {!twiddle_upper, twiddle_upper};

  // Write crossbar targets, one cycle ahead of the write
  // Result k of the bank array is write source k + 1: the sum and difference of butterfly 0, the
  // same of butterfly 1, then y0.
  logic [7:0]       target_index;
  logic [7:0]       target_within;
  logic [1:0]       target_part;
  logic             target_swap;
  logic             target_upper;
  logic [7:0]       target_word_0;
  logic [7:0]       target_word_1;
  logic [4:0]       target_valid;
  logic [4:0][1:0]  target_bank;
  logic [4:0][7:0]  target_address;
  logic [3:0]       write_enable_next;
  logic [3:0][7:0]  write_address_next;
  logic [3:0][2:0]  write_source_next;

  assign target_index = index_delay[6];
  assign target_within = target_index & quarter_mask;
  assign target_part = 2'(target_index >> quarter_shift);
  assign target_swap = parity(target_within) ^ (target_part != 2'd0);
  assign target_upper = (target_part == 2'd2);

  // Middle stages move the pair of butterfly 1 to the word that differs in bit s-1
  always_comb begin
    target_word_0 = target_index;
    target_word_1 = target_index;
    if (!radix3 && !first_radix2 && !last_stage) begin
      target_word_0[3'(span_bit - 4'd1)] = target_upper;
      target_word_1[3'(span_bit - 4'd1)] = !target_upper;
    end
  end

  always_comb begin
    target_valid = 5'b00000;
    target_bank = '0;
    target_address = '0;
    if (radix3) begin
      target_valid = 5'b10101;
      target_bank[4] = {target_index[quarter_shift], parity(target_index)};
      target_bank[0] = {target_index[quarter_shift], !parity(target_index)};
      target_bank[2] = {!target_index[quarter_shift], parity(target_index)};
      target_address[4] = target_within;
      target_address[0] = target_within | (8'd1 << quarter_shift);
      target_address[2] = target_within | (8'd2 << quarter_shift);
    end else begin
      target_valid = 5'b01111;
      if (last_stage) begin
        target_bank[0] = {target_upper, 1'b0};
        target_bank[1] = {target_upper, 1'b1};
        target_bank[2] = {!target_upper, 1'b0};
        target_bank[3] = {!target_upper, 1'b1};
      end else begin
        target_bank[0] = {target_upper, target_swap};
        target_bank[1] = {!target_upper, !target_swap};
        target_bank[2] = {target_upper, !target_swap};
        target_bank[3] = {!target_upper, target_swap};
      end
      target_address[0] = target_word_0;
      target_address[1] = target_word_0;
      target_address[2] = target_word_1;
      target_address[3] = target_word_1;
    end
  end

  always_comb begin
    write_enable_next = 4'b0000;
    write_address_next = '0;
    write_source_next = '0;
    for (int result_index = 0; result_index < 5; result_index++) begin
      if (valid_delay[6] && target_valid[result_index]) begin
        write_enable_next[target_bank[result_index]] = 1'b1;
        write_address_next[target_bank[result_index]] = target_address[result_index];
        write_source_next[target_bank[result_index]] = 3'(result_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable_q <= 4'b0000;
    end else begin
      write_enable_q <= write_enable_next;
    end
    write_address_q <= write_address_next;
    write_source_q <= write_source_next;
  end

  assign write_enable = write_enable_q;
  assign write_address = write_address_q;
  assign write_source = write_source_q;

  // Block count of the stage being written
  // The least leading-sign count of a block is that of the OR of its sign differences.
  logic [14:0] cycle_spread;

  assign cycle_spread = sign_spread_0 | sign_spread_1 | (radix3 ? sign_spread_2 : 15'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      spread <= 15'd0;
    end else if (start || stage_begin) begin
      spread <= 15'd0;
    end else if (valid_delay[8]) begin
      spread <= spread | cycle_spread;
    end
  end

  always_comb begin
    count = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (spread[bit_index]) begin
        count = 4'(14 - bit_index);
      end
    end
  end

  assign block_count = count;

  // Check that no two results meet in one bank
  logic [3:0][2:0] bank_claims;

  always_comb begin
    bank_claims = '0;
    for (int result_index = 0; result_index < 5; result_index++) begin
      if (target_valid[result_index]) begin
        bank_claims[target_bank[result_index]] = bank_claims[target_bank[result_index]] + 3'd1;
      end
    end
  end

  // Arm the checks below after four cycles of reset
  // Registers start at random values in a gate-level run, so a check before the first reset would judge noise.
  // Only the checks read this counter, so synthesis keeps none of it.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (reset && !reset_cycles[2]) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles[2] && !reset && valid_delay[6]) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (bank_claims[bank] <= 3'd1)
          else $error("two transform results claim local bank %0d", bank);
      end
    end
    if (reset_cycles[2] && !reset && valid_delay[2]) begin
      assert (operand_select[0] != operand_select[1] && operand_select[0] != operand_select[2]
              && operand_select[1] != operand_select[2]
              && (radix3 || (operand_select[3] != operand_select[0] && operand_select[3] != operand_select[1]
                             && operand_select[3] != operand_select[2])))
        else $error("two transform operands read from one bank");
    end
  end

  // Check the read-to-write depth of the butterfly pipeline
  // Both requests pass one bank input register, so the banks see the same distance. The check
  // waits out a reset that falls inside the window.
  always_ff @(posedge clk) begin
    if (reset_cycles[2] && !reset && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3) && !$past(reset, 4)
        && !$past(reset, 5) && !$past(reset, 6) && !$past(reset, READ_TO_WRITE_EDGES)) begin
      assert ((write_enable_q != 4'b0000) == $past(issue_valid, READ_TO_WRITE_EDGES))
        else $error("transform write not %0d edges after its read", READ_TO_WRITE_EDGES);
    end
  end

endmodule
