// Symbol scheduler

module symbol_scheduler (
  input  logic                 clk,
  input  logic                 rst_n,

  // Allocations from the ingress distributor
  input  logic                 start,
  input  logic [1:0]           start_slot,
  input  logic [1:0]           start_size,
  output logic                 start_ready,
  output logic                 order_break,
  output logic [1:0]           start_lane,
  input  logic                 close,

  // Oldest symbol, for the egress
  output logic                 head_valid,
  output logic                 head_parity,
  output logic                 head_closed,
  output logic [3:0]           head_mask,
  output logic [3:0][1:0]      head_sizes,
  output logic [3:0][1:0]      head_slots,
  input  logic                 head_pop,

  // Next allocation of each lane, for the reorder writers
  output logic [3:0]           lane_valid,
  output logic [3:0]           lane_parity,
  output logic [3:0][1:0]      lane_size,
  input  logic [3:0]           lane_pop,

  output logic                 busy
);

  logic [3:0]           entry_closed;
  logic [3:0][3:0]      entry_mask;
  logic [3:0][3:0][1:0] entry_size;
  logic [3:0][3:0][1:0] entry_slot;
  logic [1:0]           head;
  logic [1:0]           tail;
  logic [2:0]           count;
  logic                 symbol_open;
  logic [1:0]           open_index;
  logic [1:0]           last_slot;
  logic [1:0]           next_lane;
  logic                 new_symbol;
  logic [1:0]           start_index;

  logic [3:0][3:0][1:0] queue_entry;
  logic [3:0][1:0]      queue_write;
  logic [3:0][1:0]      queue_read;
  logic [3:0][2:0]      queue_count;
  logic [3:0][1:0]      lane_index;

  // Apply the slot order rule
  assign order_break = symbol_open && (start_slot <= last_slot);
  assign new_symbol  = !symbol_open || order_break;
  assign start_index = new_symbol ? tail : open_index;

  // Give a symbol's allocations to the lanes in arrival order
  assign start_lane = order_break ? 2'd0 : next_lane;

  // Take a new allocation only while the table has room, whether or not it opens a symbol, so that the ingress ready does not wait on the header decode
  assign start_ready = !count[2];

  // Present the oldest symbol
  assign head_valid  = count != 3'd0;
  assign head_parity = head[0];
  assign head_closed = entry_closed[head];
  assign head_mask   = entry_mask[head];
  assign head_sizes  = entry_size[head];
  assign head_slots  = entry_slot[head];
  assign busy        = head_valid;

  // Track open symbols
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= '0;
      tail         <= '0;
      count        <= '0;
      symbol_open  <= 1'b0;
      open_index   <= '0;
      last_slot    <= '0;
      next_lane    <= '0;
      entry_closed <= '0;
      entry_mask   <= '0;
    end else begin
      if (start) begin
        if (new_symbol) begin
          entry_closed[tail] <= 1'b0;
          entry_mask[tail]   <= 4'b0001;
          open_index         <= tail;
          tail               <= tail + 1'b1;
          if (order_break) begin
            entry_closed[open_index] <= 1'b1;
          end
        end else begin
          entry_mask[open_index][next_lane] <= 1'b1;
        end
        symbol_open <= 1'b1;
        last_slot   <= start_slot;
        next_lane   <= start_lane + 1'b1;  // wraps after lane 3, when only an order break can follow
      end
      if (close) begin
        entry_closed[open_index] <= 1'b1;
        symbol_open              <= 1'b0;
        next_lane                <= '0;
      end
      if (head_pop) begin
        head <= head + 1'b1;
      end
      count <= count + {2'b00, start && new_symbol} - {2'b00, head_pop};
    end
  end

  // Record sizes and slots by lane
  always_ff @(posedge clk) begin
    if (start) begin
      entry_size[start_index][start_lane] <= start_size;
      entry_slot[start_index][start_lane] <= start_slot;
    end
  end

  // Queue each lane's allocations in arrival order
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        queue_write[lane] <= '0;
        queue_read[lane]  <= '0;
        queue_count[lane] <= '0;
      end else begin
        if (start && (start_lane == 2'(lane))) begin
          queue_write[lane] <= queue_write[lane] + 1'b1;
        end
        if (lane_pop[lane]) begin
          queue_read[lane] <= queue_read[lane] + 1'b1;
        end
        queue_count[lane] <= queue_count[lane] + {2'b00, start && (start_lane == 2'(lane))} - {2'b00, lane_pop[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (start && (start_lane == 2'(lane))) begin
        queue_entry[lane][queue_write[lane]] <= start_index;
      end
    end
  end

  // Present each lane's next allocation from registers; the view is withheld for the cycle after a push or pop, while it settles
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_index[lane] = queue_entry[lane][queue_read[lane]];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= (queue_count[lane] != 3'd0) && !lane_pop[lane];
      end
      lane_parity[lane] <= lane_index[lane][0];
      lane_size[lane]   <= entry_size[lane_index[lane]][lane];
    end
  end

endmodule
