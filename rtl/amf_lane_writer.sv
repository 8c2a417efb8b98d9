// Acquisition lane writer
module amf_lane_writer #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // North pins of this lane
  input  logic        pin_valid,
  input  logic [31:0] pin_data,
  input  logic [1:0]  pin_mark,

  // Shared acquisition state
  input  logic        clear,
  input  logic        capture,
  input  logic        start_now,
  input  logic        any_front,
  input  logic        room,
  input  logic [31:0] decisions,
  input  logic [23:0] lane_delay,
  input  logic [2:0]  trigger_lane,
  input  logic [3:0]  skew_limit,
  input  logic        align,
  input  logic [8:0]  align_slot,

  // Lane progress
  output logic        word_valid,
  output logic        front_take,
  output logic        skew_over,
  output logic [8:0]  write_slot,

  // Macro write port
  output logic        mem_write_en,
  output logic [8:0]  mem_write_addr,
  output logic [31:0] mem_write_data
);

  logic [14:0] word_low;
  logic [14:0] word_high;
  logic [1:0]  word_mark;
  logic        word_clk;

  logic [2:0]  delay;
  logic        no_delay;
  logic        active;
  logic        waiting;
  logic [2:0]  wait_left;
  logic        due;
  logic        begin_now;
  logic        take;

  logic [4:0]  lag;
  logic        at_front;
  logic [4:0]  next_index;
  logic        decided;
  logic        decision;
  logic        write;
  logic        take_decided;

  // Register the lane at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_low <= pin_data[14:0];
    word_high <= pin_data[30:16];
    word_mark <= pin_mark;
  end

  // Gate the word register with the staged valid
  amf_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // Put each mark into bit 15 of its sample container
  always_ff @(posedge word_clk) begin
    mem_write_data <= {word_mark[1], word_high, word_mark[0], word_low};
  end

  // Keep this lane's lag behind the trigger lane from the start of each acquisition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 3'd0;
      no_delay <= 1'b1;
    end else if (clear) begin
      delay <= (trigger_lane == 3'(LANE)) ? 3'd0 : lane_delay[3*LANE +: 3];
      no_delay <= (trigger_lane == 3'(LANE)) || (lane_delay[3*LANE +: 3] == 3'd0);
    end
  end

  // Begin at the start word, or after the lane's delay
  assign begin_now = start_now & no_delay;
  assign due = waiting & (wait_left == 3'd0);
  assign take = word_valid & capture & (active | due | begin_now);

  // The start word itself counts as the first word of index 0, so front_take leaves begin_now out
  assign at_front = (lag == 5'd0);
  assign front_take = word_valid & capture & (active | due) & at_front;

  // Store or drop the word by the decision for its index
  assign decision = at_front ? room : decided;
  assign write = take & decision;

  // Track the delay after the start word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      waiting <= 1'b0;
      wait_left <= 3'd0;
    end else if (clear) begin
      active <= 1'b0;
      waiting <= 1'b0;
      wait_left <= 3'd0;
    end else if (start_now) begin
      active <= no_delay;
      waiting <= !no_delay;
      wait_left <= delay - 3'd1;
    end else if (due) begin
      active <= 1'b1;
      waiting <= 1'b0;
    end else if (waiting) begin
      wait_left <= wait_left - 3'd1;
    end
  end

  // Follow the word index against the frontier of all lanes. A lane that moves onto the index
  // decided in this cycle takes the decision from room, because the record holds it only from
  // the next cycle.
  assign take_decided = any_front & ((at_front & !take) | ((lag == 5'd1) & take));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= 5'd0;
      next_index <= 5'd1;
      decided <= 1'b0;
    end else if (clear || align) begin
      lag <= 5'd0;
      next_index <= 5'd1;
      decided <= 1'b0;
    end else begin
      if (any_front && !take) begin
        lag <= lag + 5'd1;
      end else if (take && !any_front) begin
        lag <= lag - 5'd1;
      end
      if (take) begin
        next_index <= next_index + 5'd1;
      end
      if (take_decided) begin
        decided <= room;
      end else if (take) begin
        decided <= decisions[next_index];
      end
    end
  end

  // Flag a lane that falls too far behind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_over <= 1'b0;
    end else if (clear || align) begin
      skew_over <= 1'b0;
    end else begin
      skew_over <= (lag > {1'b0, skew_limit});
    end
  end

  // Write at the lane's own pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 9'd0;
      mem_write_en <= 1'b0;
      mem_write_addr <= 9'd0;
    end else begin
      mem_write_en <= write;
      mem_write_addr <= write_slot;
      if (clear) begin
        write_slot <= 9'd0;
      end else if (align) begin
        write_slot <= align_slot;
      end else if (write) begin
        write_slot <= write_slot + 9'd1;
      end
    end
  end

endmodule
