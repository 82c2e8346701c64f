// Register file

module register_file (
  input  logic             clk,
  input  logic             rst_n,

  // Access from the register bridge
  input  logic             access,
  input  logic             write,
  input  logic [13:0]      word,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,

  // Status and events
  input  logic             fill_done,
  input  logic             busy,
  input  logic             allocation_event,
  input  logic             symbol_event,
  input  logic             dropped_event,
  input  logic             framing_event,
  input  logic             order_event,
  input  logic             header_event,

  // Configuration
  output logic [3:0][14:0] seeds,
  output logic [31:0]      ici_coef
);

  localparam logic [31:0] IDENTIFIER = 32'h504E_4301;

  localparam logic [13:0] ID          = 14'h0000;
  localparam logic [13:0] STATUS      = 14'h0001;
  localparam logic [13:0] PILOT_SEED0 = 14'h0004;
  localparam logic [13:0] PILOT_SEED1 = 14'h0005;
  localparam logic [13:0] PILOT_SEED2 = 14'h0006;
  localparam logic [13:0] PILOT_SEED3 = 14'h0007;
  localparam logic [13:0] ICI_COEF    = 14'h0008;
  localparam logic [13:0] ALLOCATIONS = 14'h000C;
  localparam logic [13:0] SYMBOLS     = 14'h000D;
  localparam logic [13:0] ERRORS      = 14'h000E;

  logic [31:0]     allocations;
  logic [31:0]     symbols;
  logic [3:0][7:0] errors;
  logic [3:0]      error_event;

  assign error_event = {header_event, order_event, framing_event, dropped_event};

  // Write configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeds    <= {4{15'd1}};
      ici_coef <= '0;
    end else if (access && write) begin
      case (word)
        PILOT_SEED0: seeds[0] <= write_data[14:0];
        PILOT_SEED1: seeds[1] <= write_data[14:0];
        PILOT_SEED2: seeds[2] <= write_data[14:0];
        PILOT_SEED3: seeds[3] <= write_data[14:0];
        ICI_COEF:    ici_coef <= write_data;
        default:     ;
      endcase
    end
  end

  // Count allocations and symbols, wrapping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocations <= '0;
      symbols     <= '0;
    end else begin
      if (allocation_event) begin
        allocations <= allocations + 1'b1;
      end
      if (symbol_event) begin
        symbols <= symbols + 1'b1;
      end
    end
  end

  // Count errors, saturating at 255
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (!rst_n) begin
        errors[index] <= '0;
      end else if (error_event[index] && (errors[index] != 8'hFF)) begin
        errors[index] <= errors[index] + 1'b1;
      end
    end
  end

  // Read back; CLK_RESET is filled in on the reg_clk side
  always_comb begin
    case (word)
      ID:          read_data = IDENTIFIER;
      STATUS:      read_data = {29'd0, busy, 1'b0, fill_done};
      PILOT_SEED0: read_data = {17'd0, seeds[0]};
      PILOT_SEED1: read_data = {17'd0, seeds[1]};
      PILOT_SEED2: read_data = {17'd0, seeds[2]};
      PILOT_SEED3: read_data = {17'd0, seeds[3]};
      ICI_COEF:    read_data = ici_coef;
      ALLOCATIONS: read_data = allocations;
      SYMBOLS:     read_data = symbols;
      ERRORS:      read_data = errors;
      default:     read_data = '0;
    endcase
  end

endmodule
