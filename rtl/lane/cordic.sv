// Pipelined CORDIC

module cordic #(
  parameter int TAG_WIDTH = 9
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_vectoring,
  input  logic [25:0]          in_x,
  input  logic [25:0]          in_y,
  input  logic [23:0]          in_z,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [25:0]          out_x,
  output logic [25:0]          out_y,
  output logic [23:0]          out_z,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int ITERATIONS = 16;

  // Arctangent table
  localparam logic [ITERATIONS-1:0][23:0] ARCTANGENT = {
    24'd81,     24'd163,    24'd326,    24'd652,
    24'd1304,   24'd2608,   24'd5215,   24'd10430,
    24'd20860,  24'd41718,  24'd83416,  24'd166669,
    24'd332050, 24'd654136, 24'd1238021, 24'd2097152
  };

  logic                                 gated_clk;
  logic                                 pipeline_active;
  logic [ITERATIONS:0]                  stage_valid;
  logic [ITERATIONS-1:0]                stage_vectoring;
  logic [ITERATIONS:0][25:0]            stage_x;
  logic [ITERATIONS:0][25:0]            stage_y;
  logic [ITERATIONS:0][23:0]            stage_z;
  logic [ITERATIONS:0][TAG_WIDTH-1:0]   stage_tag;
  logic [ITERATIONS-1:0][25:0]          next_x;
  logic [ITERATIONS-1:0][25:0]          next_y;
  logic [ITERATIONS-1:0][23:0]          next_z;
  logic [25:0]                          start_x;
  logic [25:0]                          start_y;
  logic [23:0]                          start_z;
  logic [25:0]                          negated_x;
  logic [25:0]                          negated_y;

  // Gate the idle pipeline
  assign pipeline_active = in_valid || (|stage_valid) || out_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipeline_active),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (gated_clk)
  );

  // Pre-rotate the vector
  assign negated_x = -in_x;
  assign negated_y = -in_y;

  always_comb begin
    if (in_vectoring) begin
      start_x = in_x[25] ? negated_x : in_x;
      start_y = in_x[25] ? negated_y : in_y;
      start_z = in_x[25] ? 24'h800000 : 24'h000000;
    end else begin
      case (in_z[23:22])
        2'd0: begin
          start_x = in_x;
          start_y = in_y;
        end
        2'd1: begin
          start_x = negated_y;
          start_y = in_x;
        end
        2'd2: begin
          start_x = negated_x;
          start_y = negated_y;
        end
        default: begin
          start_x = in_y;
          start_y = negated_x;
        end
      endcase
      start_z = {2'b00, in_z[21:0]};
    end
  end

  // Rotate one step a stage
  always_comb begin
    for (int i = 0; i < ITERATIONS; i++) begin
      logic               clockwise;
      logic signed [25:0] shifted_x;
      logic signed [25:0] shifted_y;

      clockwise = stage_vectoring[i] ? !stage_y[i][25] : stage_z[i][23];
      shifted_x = $signed(stage_x[i]) >>> i;
      shifted_y = $signed(stage_y[i]) >>> i;
      if (clockwise) begin
        next_x[i] = stage_x[i] + shifted_y;
        next_y[i] = stage_y[i] - shifted_x;
        next_z[i] = stage_z[i] + ARCTANGENT[i];
      end else begin
        next_x[i] = stage_x[i] - shifted_y;
        next_y[i] = stage_y[i] + shifted_x;
        next_z[i] = stage_z[i] - ARCTANGENT[i];
      end
    end
  end

  // Advance the valid bits
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[ITERATIONS-1:0], in_valid};
      out_valid   <= stage_valid[ITERATIONS];
    end
  end

  // Advance the data
  always_ff @(posedge gated_clk) begin
    stage_x[0]         <= start_x;
    stage_y[0]         <= start_y;
    stage_z[0]         <= start_z;
    stage_vectoring[0] <= in_vectoring;
    stage_tag[0]       <= in_tag;
    for (int i = 0; i < ITERATIONS; i++) begin
      stage_x[i+1]         <= next_x[i];
      stage_y[i+1]         <= next_y[i];
      stage_z[i+1]         <= next_z[i];
      stage_tag[i+1]       <= stage_tag[i];
    end
    for (int i = 1; i < ITERATIONS; i++) begin
      stage_vectoring[i] <= stage_vectoring[i-1];
    end
    out_x   <= stage_x[ITERATIONS];
    out_y   <= stage_y[ITERATIONS];
    out_z   <= stage_z[ITERATIONS];
    out_tag <= stage_tag[ITERATIONS];
  end

endmodule
