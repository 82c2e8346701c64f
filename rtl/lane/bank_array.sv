// Sample bank array

module bank_array (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             read_set,
  input  logic [3:0]       read_enable,
  input  logic [3:0][7:0]  read_address,
  output logic [3:0][31:0] read_data,
  input  logic [3:0][1:0]  operand_select,
  output logic [3:0][31:0] operand,
  input  logic [3:0]       write_enable,
  input  logic [3:0][7:0]  write_address,
  input  logic [3:0][31:0] write_data,
  input  logic [3:0][2:0]  write_source,
  input  logic [4:0][31:0] result
);

  logic [3:0][31:0] local_write_data;
  logic [7:0][31:0] bank_read_data;
  logic             read_set_request;
  logic             read_set_data;

  // Select write data per local bank
  always_comb begin
    for (int local_bank = 0; local_bank < 4; local_bank++) begin
      local_write_data[local_bank] = write_data[local_bank];
      for (int source = 1; source <= 5; source++) begin
        if (write_source[local_bank] == 3'(source)) begin
          local_write_data[local_bank] = result[source - 1];
        end
      end
    end
  end

  // Banks with their input registers
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam logic BANK_SET = 1'((bank >> 1) & 1);
    localparam int LOCAL_BANK = (bank & 1) + 2 * (bank >> 2);

    logic       bank_read;
    logic       enable_q;
    logic       write_q;
    logic [7:0] address_q;
    logic [31:0] data_q;

    assign bank_read = (read_set == BANK_SET);

    always_ff @(posedge clk) begin
      if (reset) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= bank_read ? read_enable[LOCAL_BANK] : write_enable[LOCAL_BANK];
        write_q <= !bank_read && write_enable[LOCAL_BANK];
      end
    end

    always_ff @(posedge clk) begin
      address_q <= bank_read ? read_address[LOCAL_BANK] : write_address[LOCAL_BANK];
      data_q <= local_write_data[LOCAL_BANK];
    end

    sram_256x32 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (enable_q),
      .write       (write_q),
      .address     (address_q),
      .write_data  (data_q),
      .read_data   (bank_read_data[bank])
    );
  end

  // Track the read set to the data
  always_ff @(posedge clk) begin
    if (reset) begin
      read_set_request <= 1'b0;
      read_set_data <= 1'b0;
    end else begin
      read_set_request <= read_set;
      read_set_data <= read_set_request;
    end
  end

  // Map physical banks to local order
  always_comb begin
    for (int local_bank = 0; local_bank < 4; local_bank++) begin
      read_data[local_bank] = bank_read_data[(local_bank & 1) + 4 * (local_bank >> 1) + (read_set_data ? 2 : 0)];
    end
  end

  // Read crossbar into the operand registers
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      operand[index] = read_data[operand_select[index]];
    end
  end

endmodule
