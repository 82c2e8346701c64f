// Pilot sequence generator

module pilot_generator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [14:0]      seed,
  input  logic             first,
  input  logic             advance,
  output logic             pilot
);

  logic [14:0] state;
  logic [14:0] current;

  // Start each allocation from its seed
  assign current = first ? seed : state;
  assign pilot   = current[14] ^ current[13];

  // Step once per routed beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (advance) begin
      state <= {current[13:0], pilot};
    end
  end

endmodule
