// FIFO drain
module amf_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Acquisition state
  input  logic             acq_start,
  input  logic             acq_stopped,
  input  logic [31:0]      wr_row,

  // Control values
  input  logic [31:9]      ring_base,
  input  logic [23:4]      ring_rows,
  input  logic [15:0]      flush_timeout,

  // FIFO read port
  output logic [7:0]       fifo_rd_en,
  output logic [71:0]      fifo_rd_addr,
  input  logic [255:0]     fifo_rd_data,
  output logic [31:0]      rd_row,

  // Outstanding reads
  input  logic [2:0]       read_busy,
  input  logic [2:0][31:0] read_oldest_row,
  input  logic             overlap_grant,

  // Arbitration
  output logic             drain_req,
  input  logic             drain_grant,

  // Pending AW
  output logic [31:0]      aw_addr,
  output logic [3:0]       aw_len,
  output logic             aw_pend_valid,
  output logic [31:0]      aw_pend_row,
  output logic [4:0]       aw_pend_rows,

  // Rows to the W buffer
  output logic             w_push,
  output logic [255:0]     w_row,
  output logic             w_last,
  input  logic             w_pop,

  // Write responses
  input  logic             b_done,

  // Pointers
  output logic [31:0]      aw_end_row,
  output logic [31:0]      ack_row,
  output logic             drain_idle
);

  // Rows the W buffer holds, including its output register
  localparam int W_ROWS = 6;

  // Bursts between AW grant and B response
  localparam int BURSTS = 8;

  // Ring geometry of the current acquisition
  logic [31:9] base_q;
  logic [23:0] ring_size_q;

  // Flush timer
  logic [9:0]  wr_low_q;
  logic        wr_moved;
  logic [15:0] quiet_q;
  logic        timeout_q;
  logic        flush;

  // AW formation
  logic [31:0] aw_end_q;
  logic [23:0] slot_q;
  logic [9:0]  avail_q;
  logic        fresh_q;
  logic [4:0]  group_left;
  logic        group_full;
  logic        group_part;
  logic        pend_valid_q;
  logic [4:0]  pend_rows_q;
  logic [1:0]  pend_age_q;
  logic        pend_ready_q;
  logic [31:0] pend_end_q;
  logic [23:0] slot_end_q;
  logic [23:0] slot_next_q;
  logic [31:0] lap_last_q;
  logic [31:0] aw_addr_q;

  // Overwrite hold
  logic [2:0]  overlap;
  logic        hold_q;
  logic [1:0]  overlap_recent_q;

  // Burst queue
  logic [BURSTS-1:0][3:0] burst_len_q;
  logic [2:0]  put_q;
  logic [2:0]  fetch_q;
  logic [2:0]  retire_q;
  logic [3:0]  unread_q;
  logic [3:0]  outstanding_q;

  // Row reads
  logic [4:0]  left_q;
  logic [2:0]  credit_q;
  logic        go;
  logic        go_last;
  logic        start;
  logic [31:0] read_next_q;
  logic [31:0] rd_row_q;
  logic [4:1]  valid_q;
  logic [4:1]  last_q;

  // Acknowledged rows
  logic [31:0] ack_q;
  logic        idle_q;

  // Latch the ring at the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
      ring_size_q <= 24'd64;
    end else if (acq_start) begin
      base_q <= ring_base;
      ring_size_q <= {ring_rows, 4'd0};
    end
  end

  // Count cycles without a new complete row
  assign wr_moved = wr_row[9:0] != wr_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_low_q <= '0;
      quiet_q <= '0;
      timeout_q <= 1'b0;
    end else begin
      wr_low_q <= wr_row[9:0];
      if (acq_start || wr_moved) begin
        quiet_q <= '0;
      end else if (quiet_q != 16'hFFFF) begin
        quiet_q <= quiet_q + 16'd1;
      end
      timeout_q <= !acq_start && !wr_moved && quiet_q >= flush_timeout;
    end
  end

  assign flush = timeout_q | acq_stopped;

  // Rows complete but not yet in an AW
  // The FIFO holds at most 512 rows, so ten bits of the difference are exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avail_q <= '0;
      fresh_q <= 1'b0;
    end else begin
      avail_q <= wr_row[9:0] - aw_end_q[9:0];
      fresh_q <= !(drain_grant || acq_start);
    end
  end

  // Full group, or a partial group to flush
  assign group_left = 5'd16 - {1'b0, aw_end_q[3:0]};
  assign group_full = avail_q >= {5'd0, group_left};
  assign group_part = flush && avail_q != '0;

  // Form the next AW and hold it until granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid_q <= 1'b0;
      pend_rows_q <= '0;
    end else if (acq_start || drain_grant) begin
      pend_valid_q <= 1'b0;
    end else if (!pend_valid_q && fresh_q && (group_full || group_part)) begin
      pend_valid_q <= 1'b1;
      pend_rows_q <= group_full ? group_left : avail_q[4:0];
    end
  end

  // Wait until the AW's end, lap and address registers have settled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_age_q <= '0;
      pend_ready_q <= 1'b0;
    end else if (!pend_valid_q || drain_grant) begin
      pend_age_q <= '0;
      pend_ready_q <= 1'b0;
    end else begin
      if (pend_age_q != 2'd3) begin
        pend_age_q <= pend_age_q + 2'd1;
      end
      pend_ready_q <= pend_age_q[1];
    end
  end

  // End row, next slot and overwritten lap of the pending AW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_end_q <= '0;
      slot_end_q <= '0;
      slot_next_q <= '0;
      lap_last_q <= '0;
      aw_addr_q <= '0;
    end else begin
      pend_end_q <= aw_end_q + {27'd0, pend_rows_q};
      slot_end_q <= slot_q + {19'd0, pend_rows_q};
      slot_next_q <= slot_end_q == ring_size_q ? '0 : slot_end_q;
      lap_last_q <= pend_end_q + ~{8'd0, ring_size_q};
      aw_addr_q <= {base_q, 9'd0} + {3'd0, slot_q, 5'd0};
    end
  end

  // Hold the AW while a reader has a read outstanding in the lap it overwrites
  // A read grant reaches the hold through the readers' registers two cycles
  // later, so the drain also stays away for two cycles after granting a read
  // that its pending AW overwrites.
  for (genvar reader = 0; reader < 3; reader++) begin : g_overlap
    logic [31:0] distance;
    assign distance = lap_last_q - read_oldest_row[reader];
    assign overlap[reader] = read_busy[reader] && !distance[31];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      overlap_recent_q <= '0;
    end else begin
      hold_q <= |overlap;
      overlap_recent_q <= {overlap_recent_q[0], overlap_grant};
    end
  end

  // Request to the arbiter
  assign drain_req = pend_ready_q && !hold_q && !(|overlap_recent_q) && !outstanding_q[3];

  // Advance the AW pointers at the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_end_q <= '0;
      slot_q <= '0;
    end else if (acq_start) begin
      aw_end_q <= '0;
      slot_q <= '0;
    end else if (drain_grant) begin
      aw_end_q <= pend_end_q;
      slot_q <= slot_next_q;
    end
  end

  // Queue the burst lengths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_len_q <= '0;
      put_q <= '0;
      outstanding_q <= '0;
    end else begin
      if (drain_grant) begin
        burst_len_q[put_q] <= aw_len;
        put_q <= put_q + 3'd1;
      end
      outstanding_q <= outstanding_q + {3'd0, drain_grant} - {3'd0, b_done};
    end
  end

  // Read rows of granted bursts against free W buffer rows
  assign go = left_q != '0 && credit_q != '0;
  assign go_last = go && left_q == 5'd1;
  assign start = unread_q != '0 && (left_q == '0 || go_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q <= '0;
      fetch_q <= '0;
      unread_q <= '0;
      credit_q <= 3'(W_ROWS);
      read_next_q <= '0;
      rd_row_q <= '0;
    end else begin
      if (start) begin
        left_q <= {1'b0, burst_len_q[fetch_q]} + 5'd1;
        fetch_q <= fetch_q + 3'd1;
      end else if (go) begin
        left_q <= left_q - 5'd1;
      end
      unread_q <= unread_q + {3'd0, drain_grant} - {3'd0, start};
      credit_q <= credit_q - {2'd0, go} + {2'd0, w_pop};
      if (acq_start) begin
        read_next_q <= '0;
      end else if (go) begin
        read_next_q <= read_next_q + 32'd1;
      end
      // A slot is free once its macro has taken the read address
      if (acq_start) begin
        rd_row_q <= '0;
      end else begin
        rd_row_q <= read_next_q;
      end
    end
  end

  // Track each row on its way to the W buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[3:1], go};
      last_q <= {last_q[3:1], go_last};
    end
  end

  // Lane slices beside the macros
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic       read_q;
    logic [8:0] addr_q;
    logic       taken_q;
    logic       captured_q;
    logic       capture_clk;
    logic       south_clk;
    logic [31:0] capture_q;
    logic [31:0] south_q;

    // Register the read address beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_q <= 1'b0;
        addr_q <= '0;
        taken_q <= 1'b0;
        captured_q <= 1'b0;
      end else begin
        read_q <= go;
        addr_q <= read_next_q[8:0];
        taken_q <= read_q;
        captured_q <= taken_q;
      end
    end

    assign fifo_rd_en[lane] = read_q;
    assign fifo_rd_addr[9*lane +: 9] = addr_q;

    // Capture dout1 one edge after the macro took the address
    amf_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (taken_q),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= fifo_rd_data[32*lane +: 32];
    end

    // Carry the word south
    amf_clock_gate u_south_gate (
      .clk       (clk),
      .enable    (captured_q),
      .scan_en   (scan_en),
      .gated_clk (south_clk)
    );

    always_ff @(posedge south_clk) begin
      south_q <= capture_q;
    end

    assign w_row[32*lane +: 32] = south_q;
  end

  assign w_push = valid_q[4];
  assign w_last = last_q[4];

  // Count acknowledged rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_q <= '0;
      ack_q <= '0;
      idle_q <= 1'b1;
    end else begin
      if (b_done) begin
        retire_q <= retire_q + 3'd1;
      end
      if (acq_start) begin
        ack_q <= '0;
      end else if (b_done) begin
        ack_q <= ack_q + {28'd0, burst_len_q[retire_q]} + 32'd1;
      end
      idle_q <= ack_q == wr_row && outstanding_q == '0 && !pend_valid_q;
    end
  end

  // Outputs
  assign rd_row = rd_row_q;
  assign aw_addr = aw_addr_q;
  assign aw_len = pend_rows_q[3:0] - 4'd1;
  assign aw_pend_valid = pend_valid_q;
  assign aw_pend_row = aw_end_q;
  assign aw_pend_rows = pend_rows_q;
  assign aw_end_row = aw_end_q;
  assign ack_row = ack_q;
  assign drain_idle = idle_q;

endmodule
