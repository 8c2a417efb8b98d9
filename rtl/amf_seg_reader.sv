// Segment reader
module amf_seg_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Acquisition and control
  input  logic         acq_start,
  input  logic         acq_stopped,
  input  logic [31:0]  wr_row,
  input  logic [31:9]  ring_base,
  input  logic [23:4]  ring_rows,
  input  logic [7:0]   mask,
  input  logic [3:0]   burst_limit,

  // Oldest entry not yet closed by this reader
  input  logic         entry_valid,
  input  logic [4:0]   entry_index,
  input  logic [31:0]  entry_row,
  input  logic         entry_sample,
  input  logic [15:0]  entry_pre,
  input  logic         entry_pre_cut,
  input  logic [15:0]  entry_post,
  input  logic [7:0]   entry_seq,
  output logic         entry_close,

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

  output logic         idle
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    CLOSE
  } state_t;

  state_t       state;

  // Window taken from the table
  logic [4:0]   index_q;
  logic [31:0]  row_q;
  logic         sample_q;
  logic [15:0]  pre_q;
  logic         pre_cut_q;
  logic [15:0]  post_q;
  logic [7:0]   seq_q;
  logic [7:0]   mask_q;
  logic [31:0]  start_row;
  logic [31:0]  start_length;
  logic         launch;

  // Lane order of the enabled channels, and the lane of each beat word
  logic [7:0][2:0] lane_sel;
  logic [7:0][2:0] lane_sel_d;
  logic [7:0][2:0] word_lane;
  logic [7:0][2:0] word_lane_d;
  logic [3:0]   words;
  logic [3:0]   words_d;

  // Request and return
  logic         busy;
  logic         cut;
  logic [3:0]   credits;
  logic         row_popped;
  logic         item_valid;
  logic         item_ready;
  logic         item_row;
  logic [255:0] item_data;
  logic         item_last;
  logic         item_cut;

  // Packing
  logic [7:0][31:0] item_words;
  logic [7:0][31:0] acc;
  logic [7:0][31:0] rotated;
  logic [7:0][31:0] merged;
  logic [2:0]   fill;
  logic [2:0]   fill_next;
  logic         residual_due;
  logic         residual_cut;
  logic         act_valid;
  logic         act_last;
  logic         act_cut;
  logic [3:0]   act_words;
  logic [3:0]   sum;
  logic         full;
  logic         emit;
  logic         advance;
  logic         beat_last;
  logic [3:0]   keep_words;
  logic         acc_clk;
  logic         window_done;

  // Stream stage
  logic         out_valid;
  logic         out_ready;
  logic [31:0]  out_keep;
  logic [31:0]  out_user;

  // Window control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      index_q <= '0;
      row_q <= '0;
      sample_q <= 1'b0;
      pre_q <= '0;
      pre_cut_q <= 1'b0;
      post_q <= '0;
      seq_q <= '0;
      mask_q <= '0;
      lane_sel <= '0;
      words <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (entry_valid) begin
            if (mask == '0) begin
              state <= CLOSE;
            end else begin
              state <= SETUP;
              index_q <= entry_index;
              row_q <= entry_row;
              sample_q <= entry_sample;
              pre_q <= entry_pre;
              pre_cut_q <= entry_pre_cut;
              post_q <= entry_post;
              seq_q <= entry_seq;
              mask_q <= mask;
            end
          end
        end
        SETUP: begin
          state <= RUN;
          lane_sel <= lane_sel_d;
          words <= words_d;
        end
        RUN: begin
          if (window_done) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign launch = (state == SETUP);
  assign entry_close = (state == CLOSE);
  assign idle = (state == IDLE);
  assign start_row = row_q - {16'd0, pre_q};
  assign start_length = {16'd0, pre_q} + {16'd0, post_q} + 32'd1;

  // List the enabled lanes in order
  always_comb begin
    lane_sel_d = '0;
    words_d = '0;
    for (int i = 0; i < 8; i++) begin
      if (mask_q[i]) begin
        lane_sel_d[words_d[2:0]] = i[2:0];
        words_d = words_d + 4'd1;
      end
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
    .start_length    (start_length),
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

  amf_read_return #(
    .WIDTH (256)
  ) u_return (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .launch     (launch),
    .busy       (busy),
    .cut        (cut),
    .credits    (credits),
    .ret_valid  (ret_valid),
    .ret_word   (ret_data),
    .row_popped (row_popped),
    .item_valid (item_valid),
    .item_ready (item_ready),
    .item_row   (item_row),
    .item_data  (item_data),
    .item_last  (item_last),
    .item_cut   (item_cut)
  );

  // A window's last row can overflow one beat and leave a residual beat,
  // which is sent in the next cycle while the item waits.
  assign item_words = item_data;
  assign act_valid = residual_due | item_valid;
  assign act_last = residual_due | item_last;
  assign act_cut = residual_due ? residual_cut : item_cut;
  assign act_words = (residual_due | !item_row) ? 4'd0 : words;
  assign sum = {1'b0, fill} + act_words;
  assign full = sum[3];
  assign emit = full | act_last;
  assign advance = act_valid & out_ready;
  assign item_ready = out_ready & !residual_due;
  assign beat_last = act_last & (full ? (sum[2:0] == 3'd0) : 1'b1);
  assign keep_words = full ? 4'd8 : sum;
  assign window_done = advance & emit & beat_last;

  // Compact and rotate in one step: beat word p takes the lane that follows
  // the held words, and that lane is chosen a cycle ahead from the next fill.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      rotated[p] = item_words[word_lane[p]];
      if (3'(p) < fill) begin
        merged[p] = acc[p];
      end else if (full || (4'(p) < sum)) begin
        merged[p] = rotated[p];
      end else begin
        merged[p] = '0;
      end
    end
  end

  amf_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (advance & !residual_due & item_row),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (full) begin
      acc <= rotated;
    end else begin
      acc <= merged;
    end
  end

  always_comb begin
    if (!advance) begin
      fill_next = fill;
    end else if (act_last & !full) begin
      fill_next = '0;
    end else begin
      fill_next = sum[2:0];
    end
    for (int p = 0; p < 8; p++) begin
      word_lane_d[p] = lane_sel[3'(p) - fill_next];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      word_lane <= '0;
      residual_due <= 1'b0;
      residual_cut <= 1'b0;
    end else begin
      fill <= fill_next;
      if (state == SETUP) begin
        word_lane <= lane_sel_d;
      end else begin
        word_lane <= word_lane_d;
      end
      if (advance) begin
        residual_due <= act_last & full & (sum[2:0] != 3'd0);
        residual_cut <= act_cut;
      end
    end
  end

  // Beat to the pins
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      out_keep[b] = (5'(b / 4) < {1'b0, keep_words});
    end
  end

  assign out_valid = advance & emit;
  assign out_user = {pre_q, seq_q, sample_q, pre_cut_q, beat_last & act_cut, index_q};

  amf_stream_out u_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (out_valid),
    .in_ready (out_ready),
    .in_data  (merged),
    .in_keep  (out_keep),
    .in_last  (beat_last),
    .in_user  (out_user),
    .tdata    (tdata),
    .tkeep    (tkeep),
    .tlast    (tlast),
    .tuser    (tuser),
    .tvalid   (tvalid),
    .tready   (tready)
  );

endmodule
