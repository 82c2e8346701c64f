// Register bridge from reg_clk to clk

module register_bridge (
  // Register port, reg_clk domain
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // Register file access, clk domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        write,
  output logic [13:0] word,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  localparam logic [13:0] STATUS = 14'h0001;

  logic        request_q;
  logic        request_level;
  logic        responded;
  logic        clk_reset_sticky;
  logic        ack_sync;
  logic        clk_running;
  logic        start;
  logic        complete;
  logic        status_selected;

  logic        request_sync;
  logic        ack_level;
  logic [31:0] read_hold;

  // Register the request
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= csr_req;
    end
  end

  // Bring the acknowledge level and the clk reset into reg_clk
  synchronizer #(
    .WIDTH (2)
  ) u_reg_sync (
    .clk      (reg_clk),
    .async_in ({ack_level, rst_n}),
    .sync_out ({ack_sync, clk_running})
  );

  // Start only when the last handshake is over and clk is out of reset
  assign start           = request_q && !request_level && !responded && !ack_sync && clk_running;
  assign complete        = request_level && ack_sync;
  assign status_selected = word == STATUS;

  // Hold the request stable while it crosses; no reset, so that a reg_clk reset cannot change it under a pending access
  always_ff @(posedge reg_clk) begin
    if (start) begin
      write      <= csr_write;
      word       <= csr_addr[15:2];
      write_data <= csr_wdata;
    end
  end

  // Run the four-phase handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      responded     <= 1'b0;
      csr_ack       <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
        responded     <= 1'b1;
      end else if (responded && !request_q) begin
        responded <= 1'b0;
      end
      csr_ack <= responded && request_q && clk_running;
    end
  end

  // Capture read data as the acknowledge arrives
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_rdata <= '0;
    end else if (complete) begin
      csr_rdata <= status_selected ? {read_hold[31:2], clk_reset_sticky, read_hold[0]} : read_hold;
    end
  end

  // Keep CLK_RESET; a reset seen after the clearing write wins
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      clk_reset_sticky <= 1'b0;
    end else if (!clk_running) begin
      clk_reset_sticky <= 1'b1;
    end else if (complete && write && status_selected && write_data[1]) begin
      clk_reset_sticky <= 1'b0;
    end
  end

  // Bring the request level into clk
  synchronizer #(
    .WIDTH (1)
  ) u_clk_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // Access once per request, then raise the acknowledge level
  assign access = rst_n && request_sync && !ack_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!request_sync) begin
      ack_level <= 1'b0;
    end
  end

  // Hold read data without reset, so a clk reset cannot tear a read in flight
  always_ff @(posedge clk) begin
    if (access && !write) begin
      read_hold <= read_data;
    end
  end

endmodule
