// Acquisition FIFO control
module amf_fifo_ctrl
  import amf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Control values and status actions
  input  config_t          cfg,
  input  logic             status_clear,

  // Drain side
  input  logic [31:0]      rd_row,
  input  logic             read_idle,

  // Lane progress
  input  logic [7:0]       word_valid,
  input  logic [7:0]       front_take,
  input  logic [7:0]       skew_over,
  input  logic [7:0][8:0]  write_slot,
  input  logic [7:0]       mem_write_en,
  input  logic [7:0][8:0]  mem_write_addr,
  input  logic [7:0][1:0]  mem_write_marks,

  // Shared lane state
  output logic             lane_clear,
  output logic             lane_capture,
  output logic             start_now,
  output logic             any_front,
  output logic             room,
  output logic [31:0]      decisions,
  output logic [2:0]       trigger_lane,
  output logic             align,
  output logic [8:0]       align_slot,

  // Acquisition state
  output logic             acq_start,
  output logic             acq_running,
  output logic             acq_stopped,
  output logic             acq_stopping,
  output logic [31:0]      wr_row,
  output logic [9:0]       fill,

  // Triggers
  output logic             trig_valid,
  output logic [31:0]      trig_row,
  output logic             trig_sample,

  // Status
  output logic             lane_fault,
  output logic             overflow,
  output logic [31:0]      overflow_rows
);

  logic        run_seen;
  logic        start_pending;
  logic        idle_seen;
  logic        begin_acq;
  logic        armed;
  logic        halting;
  logic [1:0]  halt_left;
  logic        fault;
  logic        stop_request;

  logic [4:0]  front_index;
  logic [9:0]  alloc_row;
  logic [1:0]  rd_hold;
  logic [9:0]  rd_effective;
  logic [9:0]  rd_last;
  logic [9:0]  room_keep;
  logic        room_next;
  logic        refuse;

  logic [31:0] wr_next;
  logic        row_clk;
  logic        overflow_clk;
  logic [7:0]  lane_passed;
  logic        complete;
  logic [9:0]  fill_keep;
  logic [9:0]  fill_next;

  logic [1:0]  mark_store [32];
  logic        trig_we;
  logic [4:0]  trig_slot;
  logic [1:0]  trig_marks;
  logic        completed;
  logic [31:0] completed_row;
  logic [1:0]  passing_marks;
  logic        hit_clk;
  logic        trig_hit;
  logic        trig_hit_sample;
  logic [31:0] trig_hit_row;
  logic        trig_clk;

  // Request a start on a rising RUN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      start_pending <= 1'b0;
      idle_seen <= 1'b0;
    end else begin
      run_seen <= cfg.run;
      idle_seen <= read_idle;
      if (!cfg.run || begin_acq) begin
        start_pending <= 1'b0;
      end else if (!run_seen) begin
        start_pending <= 1'b1;
      end
    end
  end

  // Hold the start until the previous acquisition is idle on the drain side
  assign begin_acq = start_pending & !acq_running & read_idle & idle_seen;

  // Start word on the trigger lane, then one decision per new word index
  assign start_now = armed & word_valid[trigger_lane];
  assign any_front = start_now | (|front_take);
  assign refuse = any_front & !room;

  assign fault = |skew_over;
  assign stop_request = lane_capture & (!cfg.run | fault);

  // Sequence start, capture, halt and alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_start <= 1'b0;
      acq_running <= 1'b0;
      acq_stopped <= 1'b0;
      armed <= 1'b0;
      lane_capture <= 1'b0;
      halting <= 1'b0;
      halt_left <= 2'd0;
      align <= 1'b0;
    end else begin
      acq_start <= begin_acq;
      align <= 1'b0;
      if (begin_acq) begin
        acq_running <= 1'b1;
        acq_stopped <= 1'b0;
      end
      if (acq_start) begin
        armed <= 1'b1;
        lane_capture <= 1'b1;
      end else if (stop_request) begin
        armed <= 1'b0;
        lane_capture <= 1'b0;
        halting <= 1'b1;
        halt_left <= 2'd2;
      end else if (start_now) begin
        armed <= 1'b0;
      end
      if (halting) begin
        halt_left <= halt_left - 2'd1;
        if (halt_left == 2'd0) begin
          halting <= 1'b0;
          align <= 1'b1;
        end
      end
      if (align) begin
        acq_running <= 1'b0;
        acq_stopped <= 1'b1;
      end
    end
  end

  assign lane_clear = acq_start;
  assign align_slot = wr_row[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_stopping <= 1'b0;
    end else begin
      acq_stopping <= halting | align | (acq_stopped & !read_idle);
    end
  end

  // Latch the trigger lane at the start; each lane takes its own delay with the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_lane <= 3'd0;
    end else if (begin_acq) begin
      trigger_lane <= cfg.trigger_lane;
    end
  end

  // Take the drain's pointer as 0 until it has seen the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_hold <= 2'd0;
    end else if (begin_acq) begin
      rd_hold <= 2'd3;
    end else if (rd_hold != 2'd0) begin
      rd_hold <= rd_hold - 2'd1;
    end
  end

  assign rd_effective = (rd_hold != 2'd0) ? 10'd0 : rd_row[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_last <= 10'd0;
    end else begin
      rd_last <= rd_effective;
    end
  end

  // Record the decision for each word index and allocate rows. Room is judged on the drain's
  // pointer of the cycle before, so a row freed in this cycle counts from the next.
  assign room_keep = alloc_row - rd_last;

  // Derive the room after an allocation from the count before it, so that the
  // frontier, which comes from the far lanes, only picks between two settled values
  assign room_next = !(room_keep[9] ^ (&room_keep[8:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_index <= 5'd0;
      alloc_row <= 10'd0;
      room <= 1'b1;
      decisions <= 32'd0;
    end else if (acq_start) begin
      front_index <= 5'd0;
      alloc_row <= 10'd0;
      room <= 1'b1;
    end else begin
      if (any_front) begin
        front_index <= front_index + 5'd1;
        decisions[front_index] <= room;
      end
      if (any_front && room) begin
        alloc_row <= alloc_row + 10'd1;
        room <= room_next;
      end else begin
        room <= !room_keep[9];
      end
    end
  end

  // Count refused indexes
  amf_clock_gate u_overflow_gate (
    .clk       (clk),
    .enable    (refuse | acq_start),
    .scan_en   (scan_en),
    .gated_clk (overflow_clk)
  );

  always_ff @(posedge overflow_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_rows <= 32'd0;
    end else if (acq_start) begin
      overflow_rows <= 32'd0;
    end else begin
      overflow_rows <= overflow_rows + 32'd1;
    end
  end

  // Count a row complete once every lane has written it
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_passed[i] = (write_slot[i] != wr_row[8:0]);
    end
  end

  assign complete = &lane_passed;

  assign wr_next = wr_row + 32'd1;

  amf_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (complete | acq_start),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_row <= 32'd0;
    end else if (acq_start) begin
      wr_row <= 32'd0;
    end else begin
      wr_row <= wr_next;
    end
  end

  // Fill level against the drain's pointer
  assign fill_keep = wr_row[9:0] - rd_effective;
  assign fill_next = wr_next[9:0] - rd_effective;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 10'd0;
    end else if (acq_start) begin
      fill <= 10'd0;
    end else if (complete) begin
      fill <= fill_next;
    end else begin
      fill <= fill_keep;
    end
  end

  // Register the trigger lane's write before it is used. The eight writers sit
  // along the macro strip, so the lane selection gets a cycle of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_we <= 1'b0;
    end else begin
      trig_we <= mem_write_en[trigger_lane];
    end
  end

  always_ff @(posedge clk) begin
    trig_slot <= mem_write_addr[trigger_lane][4:0];
    trig_marks <= mem_write_marks[trigger_lane];
  end

  // Keep the trigger lane's marks by FIFO slot until the row completes
  always_ff @(posedge clk) begin
    if (trig_we) begin
      mark_store[trig_slot] <= trig_marks;
    end
  end

  // Note each completed row one cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed <= 1'b0;
    end else begin
      completed <= complete;
    end
  end

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_row <= 32'd0;
    end else begin
      completed_row <= wr_row;
    end
  end

  // Look up the completed row's marks. The trigger lane may have written the
  // row in the cycle it completed, so its staged write is still on the way
  // into the store and is taken directly.
  assign passing_marks = (trig_we && trig_slot == completed_row[4:0]) ? trig_marks : mark_store[completed_row[4:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_hit <= 1'b0;
    end else begin
      trig_hit <= completed & (|passing_marks);
    end
  end

  amf_clock_gate u_hit_gate (
    .clk       (clk),
    .enable    (completed),
    .scan_en   (scan_en),
    .gated_clk (hit_clk)
  );

  always_ff @(posedge hit_clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_hit_row <= 32'd0;
      trig_hit_sample <= 1'b0;
    end else begin
      trig_hit_row <= completed_row;
      trig_hit_sample <= !passing_marks[0];
    end
  end

  // Report the trigger straight from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
    end else begin
      trig_valid <= trig_hit;
    end
  end

  amf_clock_gate u_trig_gate (
    .clk       (clk),
    .enable    (trig_hit),
    .scan_en   (scan_en),
    .gated_clk (trig_clk)
  );

  always_ff @(posedge trig_clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_row <= 32'd0;
      trig_sample <= 1'b0;
    end else begin
      trig_row <= trig_hit_row;
      trig_sample <= trig_hit_sample;
    end
  end

  // Sticky status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_fault <= 1'b0;
      overflow <= 1'b0;
    end else if (status_clear) begin
      lane_fault <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (lane_capture && fault) begin
        lane_fault <= 1'b1;
      end
      if (refuse) begin
        overflow <= 1'b1;
      end
    end
  end

endmodule
