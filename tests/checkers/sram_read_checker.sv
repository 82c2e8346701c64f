// SRAM late read checker

module sram_read_checker #(
  parameter int WIDTH = 32
) (
  input logic             clk,
  input logic             enable,
  ref   logic [WIDTH-1:0] macro_data
);

  bit               scramble = 1'b0;
  bit               forced = 1'b0;
  logic [WIDTH-1:0] held_word;
  logic [WIDTH-1:0] scrambled_word;
  longint           edges = 0;
  longint           accesses = 0;
  longint           scrambled = 0;

  // Draw a nonzero word, so that the scrambled word never equals the held one
  function automatic logic [WIDTH-1:0] draw();
    logic [WIDTH-1:0] word;
    for (int offset = 0; offset < WIDTH; offset += 32) begin
      word[offset +: 32] = $urandom();
    end
    if (word == '0) begin
      word[0] = 1'b1;
    end
    return word;
  endfunction

  // Give the macro its own word back at every access
  // The release comes at the rising edge, ahead of the macro's nonblocking update
  // at that edge, because a forced variable keeps the forced word after a release
  // until it is next assigned.
  always @(posedge clk) begin
    edges++;
    scramble = enable !== 1'b1;
    if (!scramble) begin
      accesses++;
      if (forced) begin
        release macro_data;
        forced = 1'b0;
      end
    end
  end

  // Replace the held word after every edge without an access
  // The force waits for the falling edge, so that every register that takes the
  // word at the rising edge has sampled it first. A known word is forced instead
  // of X, because some units load read data in idle cycles and compare it later.
  always @(negedge clk) begin
    if (scramble) begin
      if (!forced) begin
        held_word = macro_data;
      end
      scrambled_word = held_word ^ draw();
      force macro_data = scrambled_word;
      forced = 1'b1;
      scrambled++;
    end
  end

  // Report the counts of each macro
  final begin
    $display("SRAM_READ_CHECK %m %0d edges, %0d accesses, %0d scrambled", edges, accesses, scrambled);
  end

endmodule

// Bind into every SRAM wrapper
// The macro's output is forced rather than the wrapper's read_data, because the
// simulator joins the two, and a release must reach the macro's own variable.
bind sram_256x32 sram_read_checker #(
  .WIDTH (32)
) u_read_checker (
  .clk        (clk),
  .enable     (enable),
  .macro_data (u_macro.rd_out)
);

bind sram_256x64 sram_read_checker #(
  .WIDTH (64)
) u_read_checker (
  .clk        (clk),
  .enable     (enable),
  .macro_data (u_macro.rd_out)
);

bind sram_256x128 sram_read_checker #(
  .WIDTH (128)
) u_read_checker (
  .clk        (clk),
  .enable     (enable),
  .macro_data (u_macro.rd_out)
);
