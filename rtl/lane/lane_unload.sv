// Allocation unload

module lane_unload #(
  parameter int EXPONENT_WIDTH = 10
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      start,
  input  logic [1:0]                size_code,
  input  logic [4:0]                shift,
  input  logic [EXPONENT_WIDTH-1:0] exponent,
  input  logic [15:0]               gain_mean,
  output logic [3:0]                read_enable,
  output logic [3:0][7:0]           read_address,
  input  logic [3:0][31:0]          read_data,
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [63:0]               out_data,
  output logic                      done
);

  // A read holds its place for five cycles, from issue to pop, so five places keep a ready sink fed.
  localparam int DEPTH = 5;

  logic                          reading;
  logic [7:0]                    element;
  logic [1:0]                    subsequence;
  logic [7:0]                    last_element;
  logic                          issue;
  logic                          issue_last;
  logic [7:0]                    reversed;
  logic [7:0]                    position;
  logic [2:0]                    reserved;

  logic [2:0]                    read_valid;
  logic [2:0][1:0]               read_bank;

  logic [DEPTH-1:0][31:0]        entry;
  logic [2:0]                    write_pointer;
  logic [2:0]                    read_pointer;
  logic [2:0]                    stored;
  logic                          pop;
  logic [31:0]                   head;

  logic [9:0]                    sent;
  logic [9:0]                    last_sent;
  logic signed [EXPONENT_WIDTH:0] exponent_out;
  logic [8:0]                    exponent_clamped;
  logic [15:0]                   shifted_i;
  logic [15:0]                   shifted_q;

  // Read in sample order
  assign last_element = 8'((32 << size_code) - 1);
  assign issue        = reading && (reserved < 3'(DEPTH));
  assign issue_last   = (element == last_element) && (subsequence == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading     <= 1'b0;
      element     <= '0;
      subsequence <= '0;
    end else if (start) begin
      reading     <= 1'b1;
      element     <= '0;
      subsequence <= '0;
    end else if (issue) begin
      if (issue_last) begin
        reading <= 1'b0;
      end
      if (subsequence == 2'd2) begin
        subsequence <= '0;
        element     <= element + 1'b1;
      end else begin
        subsequence <= subsequence + 1'b1;
      end
    end
  end

  // Address the output layout
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      reversed[i] = element[7 - i];
    end
  end

  assign position = reversed >> (2'd3 - size_code);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
    end else begin
      read_enable <= issue ? 4'(1 << position[1:0]) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= {4{({3'b000, subsequence, 3'b000} << size_code) | (position >> 2)}};
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[1:0], position[1:0]};
  end

  // Queue the read data
  assign pop  = (stored != 3'd0) && (!out_valid || out_ready);
  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      entry[write_pointer] <= read_data[read_bank[2]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      reserved      <= '0;
    end else begin
      if (read_valid[2]) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 1'b1;
      end
      stored   <= stored + 3'(read_valid[2]) - 3'(pop);
      reserved <= reserved + 3'(issue) - 3'(pop);
    end
  end

  // Normalize the sample
  assign shifted_i    = head[15:0] << shift[3:0];
  assign shifted_q    = head[31:16] << shift[3:0];
  assign exponent_out = $signed({exponent[EXPONENT_WIDTH-1], exponent}) - $signed({{(EXPONENT_WIDTH-3){1'b0}}, shift[3:0]});

  always_comb begin
    if (exponent_out < -256) begin
      exponent_clamped = 9'h100;
    end else if (exponent_out > 255) begin
      exponent_clamped = 9'h0FF;
    end else begin
      exponent_clamped = exponent_out[8:0];
    end
  end

  // Send the beat
  assign last_sent = 10'((96 << size_code) - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      sent      <= '0;
      done      <= 1'b0;
    end else begin
      if (pop) begin
        out_valid <= 1'b1;
        sent      <= (sent == last_sent) ? 10'd0 : sent + 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      done <= out_valid && out_ready && out_data[49];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= {exponent_clamped, 2'b00, size_code, 1'b0, sent == last_sent, sent == 10'd0, gain_mean, shifted_q, shifted_i};
    end
  end

endmodule
