// Egress reader of the reorder buffer

module egress_reader (
  input  logic                  clk,
  input  logic                  rst_n,

  // Oldest symbol from the scheduler
  input  logic                  head_valid,
  input  logic                  head_parity,
  input  logic                  head_closed,
  input  logic [3:0]            head_mask,
  input  logic [3:0][1:0]       head_sizes,
  input  logic [3:0][1:0]       head_slots,
  output logic                  head_pop,

  // Regions by lane and symbol parity
  input  logic [3:0][1:0]       region_full,
  input  logic [3:0][1:0][15:0] region_gain,
  input  logic [3:0][1:0][8:0]  region_exp,
  output logic [3:0][1:0]       region_release,

  // Word reads, which the arbiter always grants
  output logic                  read_request,
  output logic [7:0]            read_offset,
  output logic [5:0]            read_macro,
  input  logic [5:0][127:0]     read_data,

  // Egress port
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [63:0]           out_data,

  output logic                  symbol_event,
  output logic                  busy
);

  typedef struct packed {
    logic [8:0]  exponent;
    logic [15:0] gain;
    logic [1:0]  size;
    logic [1:0]  slot;
    logic        eos;
    logic        last;
    logic        first;
  } word_tag;

  logic             parity;
  logic [1:0]       lane;
  logic             region_active;
  logic             region_eos;
  logic [7:0]       word;
  logic [7:0]       last_word;
  logic [3:0]       above;
  logic             higher;
  logic             start_region;
  logic             final_word;
  logic [10:0]      region_base;
  logic [10:0]      next_address;
  logic [10:0]      read_address;
  logic [127:0]     return_data;

  logic [1:0]       outstanding;
  logic             issue_pointer;
  logic             return_pointer;
  logic             consume_pointer;
  logic             return_valid;
  logic [5:0]       return_macro;
  word_tag [1:0]    tag;
  logic [1:0][127:0] word_data;
  logic [1:0]       word_valid;
  logic [1:0]       sample;
  logic [31:0]      head_sample;
  word_tag          issue_tag;
  word_tag          head_tag;
  logic             beat_first;
  logic             beat_last;
  logic             beat_eos;
  logic [127:0]     head_word;
  logic             stream_ready;
  logic             consume;
  logic             word_done;
  logic [63:0]      beat;

  // Find the next region of the oldest symbol, whose lanes run from 0 without a gap
  assign parity = head_parity;
  assign above  = head_mask & ~((4'b0010 << lane) - 4'b0001);
  assign higher = above != 4'd0;

  // Start a lane's region only once the symbol's end is known, so EOS is right on its last beat
  assign start_region = !region_active && head_valid && head_mask[lane] && (head_closed || higher) && region_full[lane][parity];

  always_comb begin
    case (head_sizes[lane])
      2'd0:    last_word = 8'd23;
      2'd1:    last_word = 8'd47;
      2'd2:    last_word = 8'd95;
      default: last_word = 8'd191;
    endcase
  end

  assign region_base = 11'({parity, lane}) * 11'd192;

  // Read one word ahead of the output
  assign read_request = region_active && (outstanding != 2'd2);
  assign final_word   = word == last_word;
  assign head_pop     = read_request && final_word && region_eos;

  always_comb begin
    region_release = '0;
    region_release[lane][parity] = read_request && final_word;
  end

  assign next_address = start_region ? region_base : read_address + 1'b1;
  assign read_offset  = read_address[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane          <= '0;
      region_active <= 1'b0;
      region_eos    <= 1'b0;
      word          <= '0;
    end else if (start_region) begin
      region_active <= 1'b1;
      region_eos    <= !higher;
      word          <= '0;
    end else if (read_request) begin
      word <= word + 1'b1;
      if (final_word) begin
        region_active <= 1'b0;
        lane          <= region_eos ? 2'd0 : lane + 1'b1;
      end
    end
  end

  // Keep the macro of the next read decoded
  always_ff @(posedge clk) begin
    if (start_region || read_request) begin
      read_address <= next_address;
      read_macro   <= 6'b000001 << next_address[10:8];
    end
  end

  // Tag each word as it is read
  assign issue_tag.exponent = region_exp[lane][parity];
  assign issue_tag.gain     = region_gain[lane][parity];
  assign issue_tag.size     = head_sizes[lane];
  assign issue_tag.slot     = head_slots[lane];
  assign issue_tag.eos      = region_eos && final_word;
  assign issue_tag.last     = final_word;
  assign issue_tag.first    = word == 8'd0;

  always_ff @(posedge clk) begin
    if (read_request) begin
      tag[issue_pointer] <= issue_tag;
    end
  end

  // Capture the read word one cycle after the macro reads it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_macro <= '0;
    end else begin
      return_valid <= read_request;
      return_macro <= read_macro;
    end
  end

  always_comb begin
    return_data = '0;
    for (int macro = 0; macro < 6; macro++) begin
      return_data = return_data | (return_macro[macro] ? read_data[macro] : 128'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      word_data[return_pointer] <= return_data;
    end
  end

  // Unpack four samples a word
  assign head_tag  = tag[consume_pointer];
  assign head_word = word_data[consume_pointer];
  assign consume   = word_valid[consume_pointer] && stream_ready;
  assign word_done = consume && (sample == 2'd3);

  assign beat_first = head_tag.first && (sample == 2'd0);
  assign beat_last  = head_tag.last && (sample == 2'd3);
  assign beat_eos   = head_tag.eos && (sample == 2'd3);
  assign beat       = {head_tag.exponent, head_tag.slot, head_tag.size, beat_eos, beat_last, beat_first, head_tag.gain, head_sample};

  always_comb begin
    case (sample)
      2'd0: head_sample = head_word[31:0];
      2'd1: head_sample = head_word[63:32];
      2'd2: head_sample = head_word[95:64];
      default: head_sample = head_word[127:96];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding     <= '0;
      issue_pointer   <= 1'b0;
      return_pointer  <= 1'b0;
      consume_pointer <= 1'b0;
      word_valid      <= '0;
      sample          <= '0;
    end else begin
      outstanding <= outstanding + {1'b0, read_request} - {1'b0, word_done};
      if (read_request) begin
        issue_pointer <= !issue_pointer;
      end
      if (return_valid) begin
        return_pointer             <= !return_pointer;
        word_valid[return_pointer] <= 1'b1;
      end
      if (consume) begin
        sample <= sample + 1'b1;
      end
      if (word_done) begin
        consume_pointer             <= !consume_pointer;
        word_valid[consume_pointer] <= 1'b0;
      end
    end
  end

  // Register the egress port
  skid_buffer #(
    .WIDTH (64)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .accept    (1'b1),
    .in_valid  (word_valid[consume_pointer]),
    .in_ready  (stream_ready),
    .in_data   (beat),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // Count symbols as their last beat leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_event <= 1'b0;
    end else begin
      symbol_event <= out_valid && out_ready && out_data[50];
    end
  end

  assign busy = region_active || (outstanding != 2'd0) || out_valid;

endmodule
