// Egress reorder buffer

module reorder_buffer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Beats from the lanes: exponent, gain, sample
  input  logic [3:0]            beat_valid,
  output logic [3:0]            beat_ready,
  input  logic [3:0][56:0]      beat_data,

  // Each lane's next allocation
  input  logic [3:0]            alloc_valid,
  input  logic [3:0]            alloc_parity,
  input  logic [3:0][1:0]       alloc_size,
  output logic [3:0]            alloc_pop,

  // Oldest symbol
  input  logic                  head_valid,
  input  logic                  head_parity,
  input  logic                  head_closed,
  input  logic [3:0]            head_mask,
  input  logic [3:0][1:0]       head_sizes,
  input  logic [3:0][1:0]       head_slots,
  output logic                  head_pop,

  // Egress port
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [63:0]           out_data,

  output logic                  symbol_event,
  output logic                  busy
);

  logic [3:0][1:0]       region_full;
  logic [3:0][1:0][15:0] region_gain;
  logic [3:0][1:0][8:0]  region_exp;
  logic [3:0][1:0]       region_release;

  logic [3:0]            write_valid;
  logic [3:0][7:0]       write_offset;
  logic [3:0][5:0]       write_macro;
  logic [3:0][127:0]     write_data;
  logic [3:0]            write_grant;

  logic                  read_request;
  logic [7:0]            read_offset;
  logic [5:0]            read_macro;

  logic [5:0]            read_hit;
  logic [3:0][5:0]       write_hit;
  logic [3:0][5:0]       write_select;
  logic [3:0][5:0]       grant;
  logic [5:0]            macro_enable;
  logic [5:0]            macro_write;
  logic [5:0][7:0]       macro_address;
  logic [5:0][127:0]     macro_write_data;
  logic [5:0][127:0]     macro_read_data;

  // Region (parity p, lane k) holds 192 words from word (4p + k) * 192
  function automatic logic reaches(int lane, int macro);
    logic result;
    result = 1'b0;
    for (int parity = 0; parity < 2; parity++) begin
      if ((((4 * parity + lane) * 192) / 256 <= macro) && (((4 * parity + lane) * 192 + 191) / 256 >= macro)) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  // Lane writers

  reorder_writer #(
    .LANE (0)
  ) u_writer0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid[0]),
    .beat_ready     (beat_ready[0]),
    .beat_data      (beat_data[0]),
    .alloc_valid    (alloc_valid[0]),
    .alloc_parity   (alloc_parity[0]),
    .alloc_size     (alloc_size[0]),
    .alloc_pop      (alloc_pop[0]),
    .region_full    (region_full[0]),
    .region_gain    (region_gain[0]),
    .region_exp     (region_exp[0]),
    .region_release (region_release[0]),
    .write_valid    (write_valid[0]),
    .write_offset   (write_offset[0]),
    .write_macro    (write_macro[0]),
    .write_data     (write_data[0]),
    .write_grant    (write_grant[0])
  );

  reorder_writer #(
    .LANE (1)
  ) u_writer1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid[1]),
    .beat_ready     (beat_ready[1]),
    .beat_data      (beat_data[1]),
    .alloc_valid    (alloc_valid[1]),
    .alloc_parity   (alloc_parity[1]),
    .alloc_size     (alloc_size[1]),
    .alloc_pop      (alloc_pop[1]),
    .region_full    (region_full[1]),
    .region_gain    (region_gain[1]),
    .region_exp     (region_exp[1]),
    .region_release (region_release[1]),
    .write_valid    (write_valid[1]),
    .write_offset   (write_offset[1]),
    .write_macro    (write_macro[1]),
    .write_data     (write_data[1]),
    .write_grant    (write_grant[1])
  );

  reorder_writer #(
    .LANE (2)
  ) u_writer2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid[2]),
    .beat_ready     (beat_ready[2]),
    .beat_data      (beat_data[2]),
    .alloc_valid    (alloc_valid[2]),
    .alloc_parity   (alloc_parity[2]),
    .alloc_size     (alloc_size[2]),
    .alloc_pop      (alloc_pop[2]),
    .region_full    (region_full[2]),
    .region_gain    (region_gain[2]),
    .region_exp     (region_exp[2]),
    .region_release (region_release[2]),
    .write_valid    (write_valid[2]),
    .write_offset   (write_offset[2]),
    .write_macro    (write_macro[2]),
    .write_data     (write_data[2]),
    .write_grant    (write_grant[2])
  );

  reorder_writer #(
    .LANE (3)
  ) u_writer3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid[3]),
    .beat_ready     (beat_ready[3]),
    .beat_data      (beat_data[3]),
    .alloc_valid    (alloc_valid[3]),
    .alloc_parity   (alloc_parity[3]),
    .alloc_size     (alloc_size[3]),
    .alloc_pop      (alloc_pop[3]),
    .region_full    (region_full[3]),
    .region_gain    (region_gain[3]),
    .region_exp     (region_exp[3]),
    .region_release (region_release[3]),
    .write_valid    (write_valid[3]),
    .write_offset   (write_offset[3]),
    .write_macro    (write_macro[3]),
    .write_data     (write_data[3]),
    .write_grant    (write_grant[3])
  );

  // Egress reader
  egress_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_parity    (head_parity),
    .head_closed    (head_closed),
    .head_mask      (head_mask),
    .head_sizes     (head_sizes),
    .head_slots     (head_slots),
    .head_pop       (head_pop),
    .region_full    (region_full),
    .region_gain    (region_gain),
    .region_exp     (region_exp),
    .region_release (region_release),
    .read_request   (read_request),
    .read_offset    (read_offset),
    .read_macro     (read_macro),
    .read_data      (macro_read_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .symbol_event   (symbol_event),
    .busy           (busy)
  );

  // Give each macro one access a cycle: egress read first, then the lowest lane
  always_comb begin
    for (int macro = 0; macro < 6; macro++) begin
      read_hit[macro] = read_request && read_macro[macro];
      for (int lane = 0; lane < 4; lane++) begin
        write_hit[lane][macro] = reaches(lane, macro) && write_valid[lane] && write_macro[lane][macro];
      end
    end
    for (int macro = 0; macro < 6; macro++) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_select[lane][macro] = write_hit[lane][macro];
        for (int other = 0; other < lane; other++) begin
          write_select[lane][macro] = write_select[lane][macro] && !write_hit[other][macro];
        end
        grant[lane][macro] = write_select[lane][macro] && !read_hit[macro];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      write_grant[lane] = |grant[lane];
    end
  end

  // Drive the macro pins; write data follows the selected writer even when a read wins, which keeps the read decision off the data pins
  always_comb begin
    for (int macro = 0; macro < 6; macro++) begin
      macro_enable[macro]     = read_hit[macro];
      macro_write[macro]      = !read_hit[macro];
      macro_address[macro]    = '0;
      macro_write_data[macro] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        macro_enable[macro]     = macro_enable[macro] || write_select[lane][macro];
        macro_address[macro]    = macro_address[macro] | (write_select[lane][macro] ? write_offset[lane] : 8'd0);
        macro_write_data[macro] = macro_write_data[macro] | (write_select[lane][macro] ? write_data[lane] : 128'd0);
      end
      if (read_hit[macro]) begin
        macro_address[macro] = read_offset;
      end
    end
  end

  // Reorder macros, east column

  sram_256x128 u_sram0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[0]),
    .write       (macro_write[0]),
    .address     (macro_address[0]),
    .write_data  (macro_write_data[0]),
    .read_data   (macro_read_data[0])
  );

  sram_256x128 u_sram1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[1]),
    .write       (macro_write[1]),
    .address     (macro_address[1]),
    .write_data  (macro_write_data[1]),
    .read_data   (macro_read_data[1])
  );

  sram_256x128 u_sram2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[2]),
    .write       (macro_write[2]),
    .address     (macro_address[2]),
    .write_data  (macro_write_data[2]),
    .read_data   (macro_read_data[2])
  );

  sram_256x128 u_sram3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[3]),
    .write       (macro_write[3]),
    .address     (macro_address[3]),
    .write_data  (macro_write_data[3]),
    .read_data   (macro_read_data[3])
  );

  sram_256x128 u_sram4 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[4]),
    .write       (macro_write[4]),
    .address     (macro_address[4]),
    .write_data  (macro_write_data[4]),
    .read_data   (macro_read_data[4])
  );

  sram_256x128 u_sram5 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[5]),
    .write       (macro_write[5]),
    .address     (macro_address[5]),
    .write_data  (macro_write_data[5]),
    .read_data   (macro_read_data[5])
  );

endmodule
