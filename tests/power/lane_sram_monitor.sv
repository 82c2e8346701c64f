// Lane SRAM enable monitor

module lane_sram_monitor (
  input logic       clk,
  input logic       reset,
  input logic [3:0] pass,
  input logic       load_busy,
  input logic       unload_busy,
  input logic [8:0] enable,
  input logic [8:0] write
);

  // Phases: the pass codes of lane_control, with the load pass split by what runs in it
  localparam int PHASES = 13;
  localparam int SRAMS = 9;

  string phase_name [PHASES] = '{"reset", "fill", "load", "load_unload", "unload", "idle", "inverse", "pilot",
                                 "estimate", "derotate", "forward", "ici", "despread"};
  string sram_name [SRAMS] = '{"bank0", "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7", "twiddle"};

  longint cycles [PHASES];
  longint enabled [PHASES][SRAMS];
  longint written [PHASES][SRAMS];

  initial begin
    for (int phase = 0; phase < PHASES; phase++) begin
      cycles[phase] = 0;
      for (int sram = 0; sram < SRAMS; sram++) begin
        enabled[phase][sram] = 0;
        written[phase][sram] = 0;
      end
    end
  end

  // Map the pass code to a phase
  function automatic int phase_of();
    if (reset !== 1'b0) begin
      return 0;
    end
    case (pass)
      4'd0: return 1;
      4'd1: begin
        if (load_busy && unload_busy) return 3;
        if (load_busy) return 2;
        if (unload_busy) return 4;
        return 5;
      end
      4'd2: return 6;
      4'd3: return 7;
      4'd4: return 8;
      4'd5: return 9;
      4'd6: return 10;
      4'd7: return 11;
      4'd8: return 12;
      default: return 0;
    endcase
  endfunction

  // Count the enables that each rising edge sees
  always @(posedge clk) begin
    automatic int phase = phase_of();
    cycles[phase]++;
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (enable[sram] === 1'b1) begin
        enabled[phase][sram]++;
        if (write[sram] === 1'b1) begin
          written[phase][sram]++;
        end
      end
    end
  end

  // Print one line per phase and SRAM kind, then the totals
  final begin
    longint total_cycles;
    longint total_enabled [SRAMS];
    longint total_written [SRAMS];
    total_cycles = 0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      total_enabled[sram] = 0;
      total_written[sram] = 0;
    end
    $display("SRAM_MONITOR lane %m columns phase cycles then enabled/written per %s %s %s %s %s %s %s %s %s",
             sram_name[0], sram_name[1], sram_name[2], sram_name[3], sram_name[4], sram_name[5], sram_name[6],
             sram_name[7], sram_name[8]);
    for (int phase = 0; phase < PHASES; phase++) begin
      string line;
      line = $sformatf("SRAM_MONITOR lane %m %s %0d", phase_name[phase], cycles[phase]);
      total_cycles += cycles[phase];
      for (int sram = 0; sram < SRAMS; sram++) begin
        line = {line, $sformatf(" %0d/%0d", enabled[phase][sram], written[phase][sram])};
        total_enabled[sram] += enabled[phase][sram];
        total_written[sram] += written[phase][sram];
      end
      $display("%s", line);
    end
    begin
      string line;
      line = $sformatf("SRAM_MONITOR lane %m total %0d", total_cycles);
      for (int sram = 0; sram < SRAMS; sram++) begin
        line = {line, $sformatf(" %0d/%0d", total_enabled[sram], total_written[sram])};
      end
      $display("%s", line);
    end
  end

endmodule

// Bind into every lane
// The load unit counts as busy from its first accepted beat to its last bank write.
bind pnc_lane lane_sram_monitor u_sram_monitor (
  .clk         (clk),
  .reset       (reset),
  .pass        (pass),
  .load_busy   ((in_valid && in_ready) || (u_lane_load.accepted != 10'd0) || u_lane_load.beat_valid ||
                (u_lane_load.write_enable != 4'b0000)),
  .unload_busy (u_lane_control.unload_busy_q),
  .enable      ({u_twiddle_store.u_sram.u_macro.ce_in,
                 u_bank_array.g_bank[7].u_sram.u_macro.ce_in, u_bank_array.g_bank[6].u_sram.u_macro.ce_in,
                 u_bank_array.g_bank[5].u_sram.u_macro.ce_in, u_bank_array.g_bank[4].u_sram.u_macro.ce_in,
                 u_bank_array.g_bank[3].u_sram.u_macro.ce_in, u_bank_array.g_bank[2].u_sram.u_macro.ce_in,
                 u_bank_array.g_bank[1].u_sram.u_macro.ce_in, u_bank_array.g_bank[0].u_sram.u_macro.ce_in}),
  .write       ({u_twiddle_store.u_sram.u_macro.we_in,
                 u_bank_array.g_bank[7].u_sram.u_macro.we_in, u_bank_array.g_bank[6].u_sram.u_macro.we_in,
                 u_bank_array.g_bank[5].u_sram.u_macro.we_in, u_bank_array.g_bank[4].u_sram.u_macro.we_in,
                 u_bank_array.g_bank[3].u_sram.u_macro.we_in, u_bank_array.g_bank[2].u_sram.u_macro.we_in,
                 u_bank_array.g_bank[1].u_sram.u_macro.we_in, u_bank_array.g_bank[0].u_sram.u_macro.we_in})
);
