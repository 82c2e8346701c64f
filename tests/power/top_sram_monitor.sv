// Reorder SRAM enable monitor

module top_sram_monitor (
  input logic           clk,
  input logic           rst_n,
  input logic [5:0]     enable,
  input logic [5:0]     write,
  input logic [3:0][5:0] write_select
);

  localparam int SRAMS = 6;
  localparam int LANES = 4;

  longint cycles = 0;
  longint reset_cycles = 0;
  longint reads [SRAMS];
  longint writes [SRAMS];
  longint lane_writes [SRAMS][LANES];

  initial begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      reads[sram] = 0;
      writes[sram] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_writes[sram][lane] = 0;
      end
    end
  end

  // Count reads and writes that each rising edge sees
  // A write goes to the lowest lane that selects the macro, as in the reorder buffer's arbiter.
  always @(posedge clk) begin
    cycles++;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
    end
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (enable[sram] === 1'b1) begin
        if (write[sram] === 1'b1) begin
          automatic bit found = 1'b0;
          writes[sram]++;
          for (int lane = 0; lane < LANES; lane++) begin
            if (!found && write_select[lane][sram] === 1'b1) begin
              lane_writes[sram][lane]++;
              found = 1'b1;
            end
          end
        end else begin
          reads[sram]++;
        end
      end
    end
  end

  // Print one line per macro
  final begin
    $display("SRAM_MONITOR top %m columns sram cycles reset_cycles reads writes writes_lane0 writes_lane1 writes_lane2 writes_lane3");
    for (int sram = 0; sram < SRAMS; sram++) begin
      $display("SRAM_MONITOR top %m sram%0d %0d %0d %0d %0d %0d %0d %0d %0d", sram, cycles, reset_cycles, reads[sram],
               writes[sram], lane_writes[sram][0], lane_writes[sram][1], lane_writes[sram][2], lane_writes[sram][3]);
    end
  end

endmodule

// Bind into the reorder buffer
bind reorder_buffer top_sram_monitor u_sram_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .enable       ({u_sram5.u_macro.ce_in, u_sram4.u_macro.ce_in, u_sram3.u_macro.ce_in,
                  u_sram2.u_macro.ce_in, u_sram1.u_macro.ce_in, u_sram0.u_macro.ce_in}),
  .write        ({u_sram5.u_macro.we_in, u_sram4.u_macro.we_in, u_sram3.u_macro.we_in,
                  u_sram2.u_macro.we_in, u_sram1.u_macro.we_in, u_sram0.u_macro.we_in}),
  .write_select (write_select)
);
