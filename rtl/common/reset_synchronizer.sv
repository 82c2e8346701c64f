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

  // Hold the output for 2**HOLD_WIDTH cycles after release
  always_ff @(posedge clk) begin
    if (!second_stage) begin
      hold_count <= '0;
      rst_n      <= 1'b0;
    end else if (!rst_n) begin
      hold_count <= hold_count + 1'b1;
      rst_n      <= &hold_count;
    end
  end

endmodule
