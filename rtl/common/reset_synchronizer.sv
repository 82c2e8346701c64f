// Reset synchronizer with release hold

module reset_synchronizer #(
  parameter int HOLD_WIDTH = 4
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic                  first_stage;
  logic                  second_stage;
  logic [HOLD_WIDTH-1:0] hold_count;
  logic                  released;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hold the release for 2**HOLD_WIDTH cycles
  always_ff @(posedge clk) begin
    if (!second_stage) begin
      hold_count <= '0;
      released   <= 1'b0;
    end else if (!released) begin
      hold_count <= hold_count + 1'b1;
      released   <= &hold_count;
    end
  end

  // Let the second stage assert the output without waiting for an edge, so that the registers it resets clear at the first edge after the pin falls
  assign rst_n = second_stage && released;

endmodule
