// Read request of one reader
module amf_read_request (
  input  logic        clk,
  input  logic        rst_n,

  // Acquisition and ring
  input  logic        acq_start,
  input  logic        acq_stopped,
  input  logic [31:0] wr_row,
  input  logic [31:9] ring_base,
  input  logic [23:4] ring_rows,
  input  logic [3:0]  burst_limit,

  // Window from the owner
  input  logic        start,
  input  logic [31:0] start_row,
  input  logic [31:0] start_length,
  input  logic        row_popped,
  output logic        busy,
  output logic        cut,
  output logic [3:0]  credits,

  // Drain pointers
  input  logic [31:0] ack_row,
  input  logic [31:0] aw_end_row,
  input  logic        aw_pend_valid,
  input  logic [31:0] aw_pend_row,
  input  logic [4:0]  aw_pend_rows,

  // Request to the arbiter
  output logic        req_valid,
  output logic [3:0]  req_rows,
  output logic [31:0] req_addr,
  output logic [23:0] req_backlog,
  output logic        req_overwrite,
  output logic        req_wait_drain,
  input  logic        req_grant,
  input  logic        req_clear,

  // Outstanding reads
  input  logic        ret_valid,
  output logic        read_busy,
  output logic [31:0] read_oldest_row
);

  typedef enum logic [1:0] {
    IDLE,
    SLOT,
    ACTIVE
  } state_t;

  state_t      state;
  logic [31:9] base_q;
  logic [23:4] rows_q;

  // Window position
  logic [31:0] next_row;
  logic [31:0] lap_row;
  logic [31:0] backlog;
  logic [26:0] addr_row;
  logic [23:0] rows_to_end;
  logic        stale;

  // Return accounting
  logic [3:0]  outstanding;
  logic [31:0] return_row;

  // Slot of the first row
  logic        slot_done;
  logic [23:0] slot;

  // Size limits, first stage
  logic [3:0]  ack_limit_q;
  logic [3:0]  other_limit_q;

  // Live checks against the drain
  logic [31:0] ack_distance;
  logic [31:0] overwrite_distance;
  logic [31:0] pend_distance;
  logic [31:0] write_distance;
  logic        overwritten;
  logic        beyond_end;
  logic        pend_overlap;
  logic        unreadable;

  // Combined request
  logic [3:0]  backlog_limit;
  logic [3:0]  end_limit;
  logic [3:0]  page_limit;
  logic [3:0]  pair_low;
  logic [3:0]  pair_high;
  logic [3:0]  other_limit;
  logic [3:0]  size;
  logic        granted;
  logic        cut_now;
  logic        request_next;

  amf_ring_slot u_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .row       (start_row),
    .ring_rows (rows_q),
    .done      (slot_done),
    .slot      (slot)
  );

  // Latch the ring at each start of acquisition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
      rows_q <= '0;
    end else if (acq_start) begin
      base_q <= ring_base;
      rows_q <= ring_rows;
    end
  end

  // Compare row numbers by their difference modulo 2^32
  assign ack_distance = ack_row - next_row;
  assign overwrite_distance = aw_end_row + ~lap_row;
  assign pend_distance = aw_pend_row + {27'd0, aw_pend_rows} + ~lap_row;
  assign write_distance = next_row - wr_row;

  // Next row overwritten once the AW of its slot one lap on is issued. The
  // request register sees aw_end_row one cycle late, so a request raised just
  // after a drain grant can still cover rows of that AW; the arbiter grants
  // no reader in the cycle after a drain grant for this reason.
  assign overwritten = !overwrite_distance[31];
  assign beyond_end = acq_stopped & !write_distance[31];
  assign pend_overlap = aw_pend_valid & !pend_distance[31];
  assign unreadable = overwritten | beyond_end;

  // Limit by the ring's end, the 4 KB page and the backlog
  always_comb begin
    if (rows_to_end[23:3] != '0) begin
      end_limit = 4'd8;
    end else begin
      end_limit = {1'b0, rows_to_end[2:0]};
    end
    if (addr_row[6:3] == 4'hF) begin
      page_limit = 4'd8 - {1'b0, addr_row[2:0]};
    end else begin
      page_limit = 4'd8;
    end
    if (backlog[31:3] != '0) begin
      backlog_limit = 4'd8;
    end else begin
      backlog_limit = {1'b0, backlog[2:0]};
    end
  end

  // Take the least of the limits
  assign pair_low = (end_limit < page_limit) ? end_limit : page_limit;
  assign pair_high = (backlog_limit < credits) ? backlog_limit : credits;
  assign other_limit = (pair_low < pair_high) ? pair_low : pair_high;
  assign size = (ack_limit_q < other_limit_q) ? ack_limit_q : other_limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_limit_q <= '0;
      other_limit_q <= '0;
    end else begin
      if (ack_distance[31] || ack_distance == '0) begin
        ack_limit_q <= 4'd0;
      end else if (ack_distance[30:3] != '0) begin
        ack_limit_q <= 4'd8;
      end else begin
        ack_limit_q <= ack_distance[3:0];
      end
      if (other_limit < burst_limit) begin
        other_limit_q <= other_limit;
      end else begin
        other_limit_q <= burst_limit;
      end
    end
  end

  // A grant moves the window, so the request stays down until the first
  // stage has seen the new row; a clear drops it for one cycle.
  assign granted = req_valid & req_grant;
  assign cut_now = (state == ACTIVE) & !granted & (backlog != '0) & unreadable;
  assign request_next = (state == ACTIVE) & !stale & (backlog != '0) & !unreadable & (size != '0) & !req_grant & !req_clear;

  // Window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      next_row <= '0;
      lap_row <= '0;
      backlog <= '0;
      addr_row <= '0;
      rows_to_end <= '0;
      stale <= 1'b0;
      cut <= 1'b0;
    end else begin
      stale <= 1'b0;
      if (acq_start) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= SLOT;
              next_row <= start_row;
              backlog <= start_length;
              cut <= 1'b0;
            end
          end
          SLOT: begin
            if (slot_done) begin
              state <= ACTIVE;
              lap_row <= next_row + {8'd0, rows_q, 4'd0};
              addr_row <= {base_q, 4'd0} + {3'd0, slot};
              rows_to_end <= {rows_q, 4'd0} - slot;
              stale <= 1'b1;
            end
          end
          ACTIVE: begin
            if (granted) begin
              next_row <= next_row + {28'd0, req_rows};
              lap_row <= lap_row + {28'd0, req_rows};
              backlog <= backlog - {28'd0, req_rows};
              stale <= 1'b1;
              if (rows_to_end == {20'd0, req_rows}) begin
                addr_row <= {base_q, 4'd0};
                rows_to_end <= {rows_q, 4'd0};
              end else begin
                addr_row <= addr_row + {23'd0, req_rows};
                rows_to_end <= rows_to_end - {20'd0, req_rows};
              end
            end else if (cut_now) begin
              state <= IDLE;
              cut <= 1'b1;
            end else if (backlog == '0) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign busy = (state != IDLE);

  // Registered request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_rows <= '0;
      req_addr <= '0;
      req_backlog <= '0;
      req_overwrite <= 1'b0;
      req_wait_drain <= 1'b0;
    end else begin
      req_valid <= request_next & !acq_start;
      req_rows <= size;
      req_addr <= {addr_row, 5'd0};
      if (backlog[31:24] != '0) begin
        req_backlog <= '1;
      end else begin
        req_backlog <= backlog[23:0];
      end
      req_overwrite <= pend_overlap;
      req_wait_drain <= (state == ACTIVE) & (backlog != '0) & write_distance[31] & (ack_distance[31] | (ack_distance == '0));
    end
  end

  // Count the buffer and the reads in flight against the 8 beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'd8;
      outstanding <= '0;
      return_row <= '0;
    end else begin
      credits <= credits - (granted ? req_rows : 4'd0) + {3'd0, row_popped};
      outstanding <= outstanding + (granted ? req_rows : 4'd0) - {3'd0, ret_valid};
      if (state == SLOT) begin
        return_row <= next_row;
      end else if (ret_valid) begin
        return_row <= return_row + 32'd1;
      end
    end
  end

  assign read_busy = (outstanding != '0);
  assign read_oldest_row = return_row;

  // Request rules
  assert property (@(posedge clk) disable iff (!rst_n) req_grant |-> req_valid);
  assert property (@(posedge clk) disable iff (!rst_n) req_valid |-> (req_rows != '0) && (req_rows <= 4'd8));
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 4'd8);

endmodule
