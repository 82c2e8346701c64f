// Pilot sequence generator

module pilot_generator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][14:0] seeds,
  input  logic [1:0]       slot,
  input  logic             first,
  input  logic             advance,
  output logic             pilot
);

  logic [14:0] state;
  logic [14:0] current;

  // Start each allocation from its slot's seed
  assign current = first ? seeds[slot] : state;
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
