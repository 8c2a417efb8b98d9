// Display decimator
module amf_decimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Acquisition and control
  input  logic         acq_start,
  input  logic         acq_stopped,
  input  logic [31:0]  wr_row,
  input  logic [31:9]  ring_base,
  input  logic [23:4]  ring_rows,
  input  logic [3:0]   burst_limit,
  input  logic         disp_start,
  input  logic         status_clear,
  input  logic [7:0]   disp_seq,
  input  logic [31:0]  disp_offset,
  input  logic [15:0]  disp_columns,
  input  logic [15:0]  disp_rows,

  // Table lookup
  output logic         lookup_start,
  output logic [7:0]   lookup_seq,
  input  logic         lookup_done,
  input  logic         lookup_found,
  input  logic [31:0]  lookup_row,
  input  logic         row_wrapped,

  // Drain pointers
  input  logic [31:0]  ack_row,
  input  logic [31:0]  aw_end_row,
  input  logic         aw_pend_valid,
  input  logic [31:0]  aw_pend_row,
  input  logic [4:0]   aw_pend_rows,

  // Arbiter and port
  output logic         req_valid,
  output logic [3:0]   req_rows,
  output logic [31:0]  req_addr,
  output logic [23:0]  req_backlog,
  output logic         req_overwrite,
  output logic         req_wait_drain,
  input  logic         req_grant,
  input  logic         req_clear,
  output logic         read_busy,
  output logic [31:0]  read_oldest_row,
  input  logic         ret_valid,
  input  logic [255:0] ret_data,

  // Output stream
  output logic [255:0] tdata,
  output logic [31:0]  tkeep,
  output logic         tlast,
  output logic [31:0]  tuser,
  output logic         tvalid,
  input  logic         tready,

  output logic         disp_error,
  output logic         idle
);

  localparam int LANES = 8;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    SETUP,
    MULTIPLY,
    LAUNCH,
    RUN,
    ERROR
  } state_t;

  state_t       state;

  // Span parameters
  logic [7:0]   seq_q;
  logic [31:0]  offset_q;
  logic [15:0]  columns_q;
  logic [15:0]  rows_q;
  logic [15:0]  rows_last;
  logic [31:0]  trigger_q;
  logic [32:0]  start_sum;
  logic         start_clamp;
  logic [31:0]  start_row;
  logic         start_cut;

  // Span length, by shift and add
  logic [31:0]  product;
  logic [31:0]  multiplicand;
  logic [15:0]  multiplier;
  logic [3:0]   step_count;

  // Request and return
  logic         launch;
  logic         busy;
  logic         cut;
  logic [3:0]   credits;
  logic         row_popped;
  logic [191:0] ret_word;
  logic         item_valid;
  logic         item_ready;
  logic         item_row;
  logic [191:0] item_data;
  logic         item_last;
  logic         item_cut;

  // Column state
  logic [LANES-1:0][11:0] column_min;
  logic [LANES-1:0][11:0] column_max;
  logic [LANES-1:0][11:0] next_min;
  logic [LANES-1:0][11:0] next_max;
  logic [LANES-1:0][11:0] row_min;
  logic [LANES-1:0][11:0] row_max;
  logic [15:0]  column_rows;
  logic [15:0]  column_index;
  logic         column_first;
  logic         column_end;
  logic         column_clk;

  // Beat selection
  logic         cut_due;
  logic         act_valid;
  logic         advance;
  logic         emit_column;
  logic         emit_cut;
  logic         span_done;
  logic         error_beat;

  // Stream stage
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic         out_last;
  logic [31:0]  out_user;
  logic [255:0] column_data;

  // Span control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      seq_q <= '0;
      offset_q <= '0;
      columns_q <= '0;
      rows_q <= '0;
      rows_last <= '0;
      trigger_q <= '0;
      start_row <= '0;
      start_cut <= 1'b0;
      product <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      step_count <= '0;
      lookup_start <= 1'b0;
    end else begin
      lookup_start <= 1'b0;
      case (state)
        IDLE: begin
          if (disp_start) begin
            state <= LOOKUP;
            seq_q <= disp_seq;
            offset_q <= disp_offset;
            columns_q <= disp_columns;
            rows_q <= disp_rows;
            start_cut <= 1'b0;
            lookup_start <= 1'b1;
          end
        end
        LOOKUP: begin
          if (lookup_done) begin
            trigger_q <= lookup_row;
            if (!lookup_found) begin
              state <= ERROR;
            end else if (columns_q == '0) begin
              state <= IDLE;
            end else begin
              state <= SETUP;
            end
          end
        end
        SETUP: begin
          state <= MULTIPLY;
          start_cut <= start_clamp;
          if (start_clamp) begin
            start_row <= '0;
          end else begin
            start_row <= start_sum[31:0];
          end
          rows_last <= rows_q - 16'd1;
          product <= '0;
          multiplicand <= {16'd0, rows_q};
          multiplier <= columns_q;
          step_count <= 4'd15;
        end
        MULTIPLY: begin
          if (multiplier[0]) begin
            product <= product + multiplicand;
          end
          multiplicand <= {multiplicand[30:0], 1'b0};
          multiplier <= {1'b0, multiplier[15:1]};
          step_count <= step_count - 4'd1;
          if (step_count == '0) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= RUN;
        end
        RUN: begin
          if (span_done) begin
            state <= IDLE;
          end
        end
        ERROR: begin
          if (out_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Clamp the start at row 0 until the row numbers have wrapped
  assign start_sum = {1'b0, trigger_q} + {1'b0, offset_q};
  assign start_clamp = offset_q[31] & !start_sum[32] & !row_wrapped;
  assign lookup_seq = seq_q;
  assign launch = (state == LAUNCH);
  assign idle = (state == IDLE);
  assign error_beat = (state == ERROR);

  // Error flag, sticky until cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_error <= 1'b0;
    end else begin
      disp_error <= (disp_error & !status_clear) | (error_beat & out_ready);
    end
  end

  amf_read_request u_request (
    .clk             (clk),
    .rst_n           (rst_n),
    .acq_start       (acq_start),
    .acq_stopped     (acq_stopped),
    .wr_row          (wr_row),
    .ring_base       (ring_base),
    .ring_rows       (ring_rows),
    .burst_limit     (burst_limit),
    .start           (launch),
    .start_row       (start_row),
    .start_length    (product),
    .row_popped      (row_popped),
    .busy            (busy),
    .cut             (cut),
    .credits         (credits),
    .ack_row         (ack_row),
    .aw_end_row      (aw_end_row),
    .aw_pend_valid   (aw_pend_valid),
    .aw_pend_row     (aw_pend_row),
    .aw_pend_rows    (aw_pend_rows),
    .req_valid       (req_valid),
    .req_rows        (req_rows),
    .req_addr        (req_addr),
    .req_backlog     (req_backlog),
    .req_overwrite   (req_overwrite),
    .req_wait_drain  (req_wait_drain),
    .req_grant       (req_grant),
    .req_clear       (req_clear),
    .ret_valid       (ret_valid),
    .read_busy       (read_busy),
    .read_oldest_row (read_oldest_row)
  );

  // Reduce each returning row to the least and greatest sample of each lane
  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      if ($signed(ret_data[32*c+:12]) < $signed(ret_data[32*c+16+:12])) begin
        ret_word[24*c+:12] = ret_data[32*c+:12];
        ret_word[24*c+12+:12] = ret_data[32*c+16+:12];
      end else begin
        ret_word[24*c+:12] = ret_data[32*c+16+:12];
        ret_word[24*c+12+:12] = ret_data[32*c+:12];
      end
    end
  end

  amf_read_return #(
    .WIDTH (192)
  ) u_return (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .launch     (launch),
    .busy       (busy),
    .cut        (cut),
    .credits    (credits),
    .ret_valid  (ret_valid),
    .ret_word   (ret_word),
    .row_popped (row_popped),
    .item_valid (item_valid),
    .item_ready (item_ready),
    .item_row   (item_row),
    .item_data  (item_data),
    .item_last  (item_last),
    .item_cut   (item_cut)
  );

  // Fold the row into the column
  assign column_first = (column_rows == '0);
  assign column_end = (column_rows == rows_last);

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      row_min[c] = item_data[24*c+:12];
      row_max[c] = item_data[24*c+12+:12];
      if (column_first || ($signed(row_min[c]) < $signed(column_min[c]))) begin
        next_min[c] = row_min[c];
      end else begin
        next_min[c] = column_min[c];
      end
      if (column_first || ($signed(row_max[c]) > $signed(column_max[c]))) begin
        next_max[c] = row_max[c];
      end else begin
        next_max[c] = column_max[c];
      end
    end
  end

  // A cut span sends its complete columns and then one empty beat with
  // CUT, so a last row that also ends a column leaves that beat due.
  assign act_valid = cut_due | item_valid;
  assign advance = act_valid & out_ready & !error_beat;
  assign item_ready = out_ready & !cut_due & !error_beat;
  assign emit_column = !cut_due & item_row & column_end;
  assign emit_cut = cut_due | (item_last & (!item_row | (item_cut & !column_end)));
  assign span_done = advance & (emit_cut | (emit_column & item_last & !item_cut));

  amf_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (advance & !cut_due & item_row),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_min <= next_min;
    column_max <= next_max;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_rows <= '0;
      column_index <= '0;
      cut_due <= 1'b0;
    end else if (launch) begin
      column_rows <= '0;
      column_index <= '0;
      cut_due <= 1'b0;
    end else if (advance) begin
      if (!cut_due & item_row) begin
        if (column_end) begin
          column_rows <= '0;
          column_index <= column_index + 16'd1;
        end else begin
          column_rows <= column_rows + 16'd1;
        end
      end
      cut_due <= !cut_due & item_row & item_last & item_cut & column_end;
    end
  end

  // Pack the column: least value in the low half, both sign-extended
  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      column_data[32*c+:32] = {{4{next_max[c][11]}}, next_max[c], {4{next_min[c][11]}}, next_min[c]};
    end
  end

  // Beat to the pins: a column, a cut ending or an error record
  always_comb begin
    out_valid = 1'b0;
    out_data = '0;
    out_keep = '0;
    out_last = 1'b1;
    out_user = {16'd0, 5'd0, start_cut, 1'b0, 1'b0, seq_q};
    if (error_beat) begin
      out_valid = out_ready;
      out_user = {16'd0, 5'd0, 1'b0, 1'b0, 1'b1, seq_q};
    end else if (emit_column) begin
      out_valid = advance;
      out_data = column_data;
      out_keep = '1;
      out_last = item_last & !item_cut;
      out_user = {column_index, 5'd0, start_cut, 1'b0, 1'b0, seq_q};
    end else if (emit_cut) begin
      out_valid = advance;
      out_user = {16'd0, 5'd0, start_cut, 1'b1, 1'b0, seq_q};
    end
  end

  amf_stream_out u_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (out_valid),
    .in_ready (out_ready),
    .in_data  (out_data),
    .in_keep  (out_keep),
    .in_last  (out_last),
    .in_user  (out_user),
    .tdata    (tdata),
    .tkeep    (tkeep),
    .tlast    (tlast),
    .tuser    (tuser),
    .tvalid   (tvalid),
    .tready   (tready)
  );

  // A complete span ends exactly at a column end
  assert property (@(posedge clk) disable iff (!rst_n) advance && item_row && !cut_due && item_last && !item_cut |-> column_end);

endmodule
