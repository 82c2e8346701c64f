// Valid/ready skid buffer

module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             main_free;
  logic             skid_next;

  assign in_take   = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign skid_next = !main_free && (skid_valid || in_take);

  // Track occupancy; in_ready is a register so that no ready path crosses the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || in_take;
      end
      skid_valid <= skid_next;
      in_ready   <= accept && !skid_next;
    end
  end

  // Move data
  always_ff @(posedge clk) begin
    if (main_free && (skid_valid || in_take)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (in_take && !main_free) begin
      skid_data <= in_data;
    end
  end

endmodule
