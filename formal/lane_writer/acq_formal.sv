// Lane writer proof harness
module acq_formal
  import amf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   acq_valid,
  input  logic [255:0] acq_data,
  input  logic [15:0]  acq_mark,
  input  config_t      cfg,
  input  logic         read_idle,

  // The drain pointer is free, because the lane's properties hold for any decisions
  input  logic [31:0]  rd_row
);

  logic             lane_clear;
  logic             lane_capture;
  logic             start_now;
  logic             any_front;
  logic             room;
  logic [31:0]      decisions;
  logic [2:0]       trigger_lane;
  logic             align;
  logic [8:0]       align_slot;
  logic [7:0]       word_valid;
  logic [7:0]       front_take;
  logic [7:0]       skew_over;
  logic [7:0][8:0]  write_slot;
  logic [7:0]       mem_write_en;
  logic [7:0][8:0]  mem_write_addr;
  logic [7:0][31:0] mem_write_data;
  logic [7:0][1:0]  mem_write_marks;
  logic [7:0]       take;
  logic [7:0][4:0]  lag;
  logic [7:0][4:0]  next_index;
  logic [7:0]       decided;
  logic [7:0]       active;
  logic [7:0]       waiting;

  logic             acq_start;
  logic             acq_running;
  logic             acq_stopped;
  logic             acq_stopping;
  logic [31:0]      wr_row;
  logic [9:0]       fill;
  logic             trig_valid;
  logic [31:0]      trig_row;
  logic             trig_sample;
  logic             lane_fault;
  logic             overflow;
  logic [31:0]      overflow_rows;

  // Eight lanes and the FIFO control, as in the top
  for (genvar i = 0; i < 8; i++) begin : g_lane
    amf_lane_writer #(
      .LANE (i)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .pin_valid      (acq_valid[i]),
      .pin_data       (acq_data[32*i +: 32]),
      .pin_mark       (acq_mark[2*i +: 2]),
      .clear          (lane_clear),
      .capture        (lane_capture),
      .start_now      (start_now),
      .any_front      (any_front),
      .room           (room),
      .decisions      (decisions),
      .lane_delay     (cfg.lane_delay),
      .trigger_lane   (trigger_lane),
      .skew_limit     (cfg.skew_limit),
      .align          (align),
      .align_slot     (align_slot),
      .word_valid     (word_valid[i]),
      .front_take     (front_take[i]),
      .skew_over      (skew_over[i]),
      .write_slot     (write_slot[i]),
      .mem_write_en   (mem_write_en[i]),
      .mem_write_addr (mem_write_addr[i]),
      .mem_write_data (mem_write_data[i])
    );

    assign mem_write_marks[i] = {mem_write_data[i][31], mem_write_data[i][15]};
    assign take[i] = u_lane.take;
    assign lag[i] = u_lane.lag;
    assign next_index[i] = u_lane.next_index;
    assign decided[i] = u_lane.decided;
    assign active[i] = u_lane.active;
    assign waiting[i] = u_lane.waiting;
  end

  amf_fifo_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg             (cfg),
    .status_clear    (acq_start),
    .rd_row          (rd_row),
    .read_idle       (read_idle),
    .word_valid      (word_valid),
    .front_take      (front_take),
    .skew_over       (skew_over),
    .write_slot      (write_slot),
    .mem_write_en    (mem_write_en),
    .mem_write_addr  (mem_write_addr),
    .mem_write_marks (mem_write_marks),
    .lane_clear      (lane_clear),
    .lane_capture    (lane_capture),
    .start_now       (start_now),
    .any_front       (any_front),
    .room            (room),
    .decisions       (decisions),
    .trigger_lane    (trigger_lane),
    .align           (align),
    .align_slot      (align_slot),
    .acq_start       (acq_start),
    .acq_running     (acq_running),
    .acq_stopped     (acq_stopped),
    .acq_stopping    (acq_stopping),
    .wr_row          (wr_row),
    .fill            (fill),
    .trig_valid      (trig_valid),
    .trig_row        (trig_row),
    .trig_sample     (trig_sample),
    .lane_fault      (lane_fault),
    .overflow        (overflow),
    .overflow_rows   (overflow_rows)
  );

  // Reset in the first step only
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    assume (rst_n == started);
    assume (cfg.skew_limit != 4'd0);
  end

  // Symbolic lane and word index, chosen at the start and held
  logic [2:0] lane;
  logic [5:0] index;

  always @(posedge clk) begin
    lane <= lane;
    index <= index;
  end

  // Pin history of the chosen lane
  logic        pin_valid_1;
  logic        pin_valid_2;
  logic [31:0] pin_data_1;
  logic [31:0] pin_data_2;
  logic [1:0]  pin_mark_1;
  logic [1:0]  pin_mark_2;

  always @(posedge clk) begin
    pin_valid_1 <= acq_valid[lane] & rst_n;
    pin_valid_2 <= pin_valid_1 & rst_n;
    pin_data_1 <= acq_data[32*lane +: 32];
    pin_data_2 <= pin_data_1;
    pin_mark_1 <= acq_mark[2*lane +: 2];
    pin_mark_2 <= pin_mark_1;
  end

  // Reference for word indexes: one decision and one row for each index, in the order
  // the frontier reaches them, kept for the last 32 indexes
  logic [5:0] front_count;
  logic [8:0] store_count;
  logic [5:0] depth;
  logic [5:0] lane_count;
  logic [8:0] row_record [32];
  logic       index_decided;
  logic       index_stored;
  logic       deciding;
  logic       expect_stored;
  logic [8:0] expect_row;
  logic       took;
  logic       took_index;
  logic       took_stored;
  logic [8:0] took_row;

  assign deciding = any_front & (front_count == index);
  assign expect_stored = deciding ? room : index_stored;
  assign expect_row = deciding ? store_count : row_record[index[4:0]];

  always @(posedge clk) begin
    if (!rst_n || lane_clear) begin
      front_count <= 6'd0;
      store_count <= 9'd0;
      depth <= 6'd0;
      lane_count <= 6'd0;
      index_decided <= 1'b0;
    end else begin
      if (any_front) begin
        front_count <= front_count + 6'd1;
        row_record[front_count[4:0]] <= store_count;
        if (depth != 6'd32) begin
          depth <= depth + 6'd1;
        end
      end
      if (any_front && room) begin
        store_count <= store_count + 9'd1;
      end
      if (take[lane]) begin
        lane_count <= lane_count + 6'd1;
      end
      if (deciding) begin
        index_decided <= 1'b1;
        index_stored <= room;
      end
    end
  end

  always @(posedge clk) begin
    took <= rst_n & take[lane];
    took_index <= rst_n & take[lane] & (lane_count == index);
    took_stored <= expect_stored;
    took_row <= expect_row;
  end

  // Properties of the chosen lane
  always @(posedge clk) begin
    if (started) begin
      // Every macro write is the pin word of three edges before
      a_latency: assert (!mem_write_en[lane] || pin_valid_2);

      // Each mark sits in bit 15 of its own sample container
      a_marks: assert (!mem_write_en[lane] ||
                       mem_write_data[lane] == {pin_mark_2[1], pin_data_2[30:16], pin_mark_2[0], pin_data_2[14:0]});

      // A taken word is written once if its index was stored, and not at all if it was refused
      a_complete: assert ((!mem_write_en[lane] || took) && (!took_index || mem_write_en[lane] == took_stored));

      // A stored word goes to the row of its index, the same for every lane
      a_aligned: assert (!took_index || !took_stored || mem_write_addr[lane] == took_row);
    end
  end

  // Helper invariants for induction: the lane's counters against the reference
  logic       in_acq;
  logic [5:0] window;
  logic [5:0] index_ahead;
  logic       chain;

  always @(posedge clk) begin
    if (!rst_n || align) begin
      in_acq <= 1'b0;
    end else if (lane_clear) begin
      in_acq <= 1'b1;
    end
  end

  assign window = front_count - lane_count;
  assign index_ahead = index - lane_count;

  // Each recorded row follows from the one before and its decision
  always @(*) begin
    chain = (depth == 6'd0) || (row_record[5'(front_count - 6'd1)] + {8'd0, decisions[5'(front_count - 6'd1)]} == store_count);
    for (int k = 2; k < 32; k++) begin
      if (6'(k) <= depth) begin
        chain = chain && (row_record[5'(front_count - 6'(k))] + {8'd0, decisions[5'(front_count - 6'(k))]} ==
                          row_record[5'(front_count - 6'(k) + 6'd1)]);
      end
    end
  end

  always @(posedge clk) begin
    if (started) begin
      h_armed: assert (!u_ctrl.armed || lane_capture);
      h_idle: assert (in_acq || (!lane_capture && !take[lane]));
      h_sequence: assert (in_acq == (lane_capture | u_ctrl.halting | align));
      h_halt: assert (!(u_ctrl.halting && lane_capture) && !(align && (lane_capture || u_ctrl.halting)));
      h_start_pulse: assert (!acq_start || !in_acq);
      h_running: assert ((!in_acq || acq_running) && (!acq_start || acq_running));
      if (in_acq) begin
        h_front: assert (u_ctrl.front_index == front_count[4:0]);
        h_alloc: assert (u_ctrl.alloc_row[8:0] == store_count);
        h_depth: assert (depth == 6'd32 || (depth == front_count && depth < 6'd32));
        h_lag: assert ({1'b0, lag[lane]} == window && window <= 6'd18 && window <= depth);
        h_lag_capture: assert (!lane_capture || window <= 6'd16 || (window == 6'd17 && skew_over[lane]));
        h_start: assert (!u_ctrl.armed || (front_count == 6'd0 && store_count == 9'd0 && lane_count == 6'd0 &&
                                           active == 8'd0 && waiting == 8'd0 && lag == '0));
        h_next: assert (next_index[lane] == lane_count[4:0] + 5'd1);
        h_decided: assert (window == 6'd0 || decided[lane] == decisions[lane_count[4:0]]);
        h_chain: assert (chain);
        h_slot: assert (write_slot[lane] == ((window == 6'd0) ? store_count : row_record[lane_count[4:0]]));
        if (index_ahead < window) begin
          h_record: assert (index_decided && decisions[index[4:0]] == index_stored);
        end
      end
    end
  end

  // A lane never takes an index before it is decided
  always @(posedge clk) begin
    if (started && take[lane] && lane_count == index) begin
      a_decided: assert (index_decided || deciding);
    end
  end

endmodule
