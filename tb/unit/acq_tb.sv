// Acquisition unit testbench
`timescale 1ns / 1ps

module acq_tb;
  import amf_pkg::*;

  localparam int SAMPLES = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [7:0]   acq_valid;
  logic [255:0] acq_data;
  logic [15:0]  acq_mark;

  config_t      cfg;
  logic         status_clear;
  logic [31:0]  rd_row;
  logic         read_idle;

  logic [7:0]   fifo_rd_en;
  logic [71:0]  fifo_rd_addr;
  logic [255:0] fifo_rd_data;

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

  logic        acq_start;
  logic        acq_running;
  logic        acq_stopped;
  logic        acq_stopping;
  logic [31:0] wr_row;
  logic [9:0]  fill;
  logic        trig_valid;
  logic [31:0] trig_row;
  logic        trig_sample;
  logic        lane_fault;
  logic        overflow;
  logic [31:0] overflow_rows;

  always #6 clk = !clk;

  // Design under test: eight lanes, their macros and the FIFO control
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

    amf_sram u_sram (
      .clk        (clk),
      .write_en   (mem_write_en[i]),
      .write_addr (mem_write_addr[i]),
      .write_data (mem_write_data[i]),
      .read_en    (fifo_rd_en[i]),
      .read_addr  (fifo_rd_addr[9*i +: 9]),
      .read_data  (fifo_rd_data[32*i +: 32])
    );
  end

  amf_fifo_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg             (cfg),
    .status_clear    (status_clear),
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

  assign status_clear = acq_start;

  // Front end: sample n of lane i leaves the pins at base[n] + delay of lane i
  int          errors = 0;
  int          cycle = 0;
  int          base_cycle [SAMPLES];
  bit [1:0]    mark_of [8][SAMPLES];
  int          lane_lag [8];
  int          lane_stop_at [8];
  int          next_sample [8];
  int          sample_count = 0;
  int          gap_max = 3;
  bit          front_end_on = 1'b0;
  int          front_end_start = 0;

  task automatic plan_samples(input int first_cycle, input int gap_top);
    int when;
    when = first_cycle;
    for (int n = 0; n < SAMPLES; n++) begin
      base_cycle[n] = when;
      when += 1 + ($urandom % gap_top);
      for (int i = 0; i < 8; i++) begin
        mark_of[i][n] = (($urandom % 13) == 0) ? 2'($urandom % 4) : 2'b00;
      end
    end
    for (int i = 0; i < 8; i++) begin
      next_sample[i] = 0;
    end
  endtask

  function automatic logic [31:0] word_of(input int lane, input int n);
    logic [31:0] word;
    word[14:0] = 15'(n);
    word[15] = 1'($urandom);
    word[30:16] = {3'(lane), 12'(n)};
    word[31] = 1'($urandom);
    return word;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < 8; i++) begin
      acq_valid[i] <= 1'b0;
      acq_data[32*i +: 32] <= 32'($urandom);
      acq_mark[2*i +: 2] <= 2'($urandom);
      if (front_end_on && next_sample[i] < SAMPLES && next_sample[i] < lane_stop_at[i]) begin
        if (base_cycle[next_sample[i]] + lane_lag[i] == cycle + 1) begin
          acq_valid[i] <= 1'b1;
          acq_data[32*i +: 32] <= word_of(i, next_sample[i]);
          acq_mark[2*i +: 2] <= mark_of[i][next_sample[i]];
          next_sample[i] <= next_sample[i] + 1;
        end
      end
    end
  end

  // Check the latency from the pins to the macro port, and the marks
  logic [7:0]   pin_valid_d [4];
  logic [255:0] pin_data_d [4];
  logic [15:0]  pin_mark_d [4];

  always @(posedge clk) begin
    pin_valid_d[0] <= acq_valid;
    pin_data_d[0] <= acq_data;
    pin_mark_d[0] <= acq_mark;
    for (int k = 1; k < 4; k++) begin
      pin_valid_d[k] <= pin_valid_d[k-1];
      pin_data_d[k] <= pin_data_d[k-1];
      pin_mark_d[k] <= pin_mark_d[k-1];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 8; i++) begin
        if (mem_write_en[i]) begin
          logic [31:0] expect_word;
          expect_word = pin_data_d[1][32*i +: 32];
          expect_word[15] = pin_mark_d[1][2*i];
          expect_word[31] = pin_mark_d[1][2*i+1];
          if (!pin_valid_d[1][i] || mem_write_data[i] !== expect_word) begin
            $error("lane %0d: macro write of %h is not the pin word of three cycles before", i, mem_write_data[i]);
            errors++;
          end
        end
      end
    end
  end

  // Drain: read complete rows, one a cycle while enabled
  bit          drain_on = 1'b1;
  logic        capture_valid;
  logic [31:0] capture_row;
  logic [31:0] issued_row;
  int          row_sample [int];
  int          rows_checked = 0;
  int          last_sample = -1;
  int          refused_seen = 0;
  int          first_sample = -1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_row <= 32'd0;
      fifo_rd_en <= 8'd0;
      fifo_rd_addr <= '0;
      issued_row <= 32'd0;
    end else begin
      fifo_rd_en <= 8'd0;
      if (acq_start) begin
        rd_row <= 32'd0;
      end else if (drain_on && rd_row != wr_row) begin
        fifo_rd_en <= 8'hFF;
        for (int i = 0; i < 8; i++) begin
          fifo_rd_addr[9*i +: 9] <= rd_row[8:0];
        end
        issued_row <= rd_row;
        rd_row <= rd_row + 32'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_row <= 32'd0;
    end else begin
      capture_valid <= (fifo_rd_en != 8'd0);
      capture_row <= issued_row;
    end
  end

  assign read_idle = (rd_row == wr_row) && (fifo_rd_en == 8'd0) && !capture_valid;

  always @(posedge clk) begin
    if (capture_valid) begin
      int n;
      n = int'(fifo_rd_data[14:0]);
      for (int i = 0; i < 8; i++) begin
        logic [31:0] word;
        word = fifo_rd_data[32*i +: 32];
        if (word[30:28] != 3'(i) || int'(word[14:0]) != n || word[27:16] != 12'(n)) begin
          $error("row %0d lane %0d holds %h, expected sample %0d of that lane", capture_row, i, word, n);
          errors++;
        end
        if ({word[31], word[15]} != mark_of[i][n]) begin
          $error("row %0d lane %0d: marks %b, expected %b", capture_row, i, {word[31], word[15]}, mark_of[i][n]);
          errors++;
        end
      end
      if (capture_row == 0) begin
        first_sample = n;
      end else if (n <= last_sample) begin
        $error("row %0d holds sample %0d after sample %0d", capture_row, n, last_sample);
        errors++;
      end else begin
        refused_seen += n - last_sample - 1;
      end
      last_sample = n;
      row_sample[int'(capture_row)] = n;
      rows_checked++;
    end
  end

  // Triggers: one for each complete row with a mark on the trigger lane
  int trig_count = 0;
  int trig_expect = 0;

  always @(posedge clk) begin
    if (trig_valid) begin
      if (trig_row >= wr_row) begin
        $error("trigger for row %0d before the row is complete (wr_row %0d)", trig_row, wr_row);
        errors++;
      end
      trig_count++;
    end
  end

  // Check that the triggers name exactly the marked rows
  int trig_rows [int];

  always @(posedge clk) begin
    if (acq_start) begin
      trig_rows.delete();
    end else if (trig_valid) begin
      trig_rows[int'(trig_row)] = trig_sample;
    end
  end

  task automatic check_triggers(input int lane);
    int n;
    for (int r = 0; r < int'(wr_row); r++) begin
      if (!row_sample.exists(r)) begin
        $error("row %0d was never read", r);
        errors++;
        continue;
      end
      n = row_sample[r];
      if (mark_of[lane][n] != 2'b00) begin
        trig_expect++;
        if (!trig_rows.exists(r)) begin
          $error("row %0d holds a trigger mark but no trigger was reported", r);
          errors++;
        end else if (trig_rows[r] != (mark_of[lane][n][0] ? 0 : 1)) begin
          $error("row %0d: trigger sample %0d is wrong", r, trig_rows[r]);
          errors++;
        end
      end else if (trig_rows.exists(r)) begin
        $error("row %0d: trigger reported without a mark", r);
        errors++;
      end
    end
    if (trig_rows.num() != trig_expect) begin
      $error("%0d triggers reported, %0d expected", trig_rows.num(), trig_expect);
      errors++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Run one acquisition and check every row the drain read
  task automatic run_acquisition(input string name, input int rows_wanted, input int start_offset,
                                 input int stop_lane, input bit expect_fault);
    int waited;
    $display("[%0t] %s: trigger lane %0d, delays %h, skew limit %0d", $time, name, cfg.trigger_lane,
             cfg.lane_delay, cfg.skew_limit);
    row_sample.delete();
    rows_checked = 0;
    last_sample = -1;
    refused_seen = 0;
    trig_expect = 0;
    for (int i = 0; i < 8; i++) begin
      lane_lag[i] = (i == int'(cfg.trigger_lane)) ? 0 : int'(cfg.lane_delay[3*i +: 3]);
      lane_stop_at[i] = SAMPLES;
    end
    plan_samples(cycle + 5, gap_max);
    front_end_on = 1'b1;
    wait_cycles(5 + start_offset);
    cfg.run = 1'b1;
    wait_cycles(3);
    if (stop_lane >= 0) begin
      lane_stop_at[stop_lane] = next_sample[stop_lane] + 40;
    end
    waited = 0;
    while (wr_row < 32'(rows_wanted) && !acq_stopped && waited < 40000) begin
      wait_cycles(1);
      waited++;
    end
    cfg.run = 1'b0;
    wait_cycles(1);
    while (!acq_stopped && waited < 40000) begin
      wait_cycles(1);
      waited++;
    end
    while (!read_idle) begin
      wait_cycles(1);
    end
    wait_cycles(2);
    front_end_on = 1'b0;
    if (!acq_stopped) begin
      $error("%s: acquisition did not stop", name);
      errors++;
    end
    if (lane_fault !== expect_fault) begin
      $error("%s: lane fault %0b, expected %0b", name, lane_fault, expect_fault);
      errors++;
    end
    if (rows_checked != int'(wr_row)) begin
      $error("%s: %0d rows read, wr_row %0d", name, rows_checked, wr_row);
      errors++;
    end
    if (refused_seen != int'(overflow_rows)) begin
      $error("%s: %0d indexes missing from the rows, OVERFLOW_ROWS %0d", name, refused_seen, overflow_rows);
      errors++;
    end
    for (int i = 0; i < 8; i++) begin
      if (write_slot[i] != wr_row[8:0]) begin
        $error("%s: lane %0d pointer %0d is not at the last complete row %0d", name, i, write_slot[i], wr_row);
        errors++;
      end
    end
    check_triggers(int'(cfg.trigger_lane));
    $display("[%0t] %s: %0d rows, first sample %0d, %0d refused, %0d triggers, %0d errors so far", $time, name,
             rows_checked, first_sample, overflow_rows, trig_rows.num(), errors);
    wait_cycles(20);
  endtask

  initial begin
    int rows;
    cfg = '0;
    cfg.skew_limit = 4'd15;
    cfg.watermark = 9'd256;
    cfg.ring_rows = 20'd64;
    for (int i = 0; i < 8; i++) begin
      acq_valid[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      lane_stop_at[i] = SAMPLES;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Aligned lanes, then every lane skew with a start at each phase
    run_acquisition("aligned", 300, 0, -1, 1'b0);
    for (int phase = 0; phase < 4; phase++) begin
      cfg.trigger_lane = 3'(phase * 3);
      for (int i = 0; i < 8; i++) begin
        cfg.lane_delay[3*i +: 3] = 3'((i + phase) % 8);
      end
      run_acquisition($sformatf("skew phase %0d", phase), 120, phase, -1, 1'b0);
    end

    // Random skews and words in consecutive cycles
    gap_max = 2;
    for (int k = 0; k < 3; k++) begin
      cfg.trigger_lane = 3'($urandom % 8);
      cfg.lane_delay = 24'($urandom);
      run_acquisition($sformatf("random skew %0d", k), 200, int'($urandom % 5), -1, 1'b0);
    end
    gap_max = 3;

    // Overflow: the drain stops until the FIFO has refused indexes
    cfg.trigger_lane = 3'd2;
    cfg.lane_delay = 24'o76543210;
    fork
      begin
        drain_on = 1'b0;
        wait (wr_row >= 32'd512);
        wait_cycles(300);
        drain_on = 1'b1;
      end
      run_acquisition("overflow", 900, 1, -1, 1'b0);
    join
    if (overflow_rows == 0 || !overflow) begin
      $error("overflow: no index was refused");
      errors++;
    end

    // A lane that stops sending makes a lane fault
    cfg.trigger_lane = 3'd0;
    cfg.lane_delay = 24'd0;
    cfg.skew_limit = 4'd4;
    run_acquisition("lane fault", 5000, 0, 5, 1'b1);

    $display("acq_tb: %0d triggers seen in all runs", trig_count);
    if (errors == 0) begin
      $display("acq_tb: PASS");
    end else begin
      $display("acq_tb: FAIL, %0d errors", errors);
      $fatal(1, "acq_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10ms;
    $fatal(1, "acq_tb: watchdog expired");
  end

endmodule
