// Unit testbench of the trigger table, segment readers and decimator
module amf_seg_tb;

  localparam int ENTRIES = 16;
  localparam int MEAS = 0;
  localparam int HOST = 1;
  localparam int DISP = 2;
  localparam int UNWRITTEN = 32'hFFFF_FFFF;
  localparam int WATCHDOG_CYCLES = 400000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #6 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Acquisition side
  logic        acq_start = 1'b0;
  logic        acq_stopped = 1'b0;
  logic        status_clear = 1'b0;
  logic [31:0] wr_row = '0;
  logic        trig_valid = 1'b0;
  logic [31:0] trig_row = '0;
  logic        trig_sample = 1'b0;
  logic [15:0] pre_rows = '0;
  logic [15:0] post_rows = '0;

  // Control values
  logic [31:9] ring_base = '0;
  logic [23:4] ring_rows = 20'd64;
  logic [1:0][7:0] mask = '0;
  logic [2:0][3:0] burst = {4'd8, 4'd8, 4'd8};
  logic        disp_start = 1'b0;
  logic [7:0]  disp_seq = '0;
  logic [31:0] disp_offset = '0;
  logic [15:0] disp_columns = '0;
  logic [15:0] disp_rows = 16'd1;

  // Drain side
  logic [31:0] ack_row = '0;
  logic [31:0] aw_end_row = '0;
  logic        aw_pend_valid = 1'b0;
  logic [31:0] aw_pend_row = '0;
  logic [4:0]  aw_pend_rows = '0;

  // Requests and returns
  logic [2:0]       req_valid;
  logic [2:0][3:0]  req_rows;
  logic [2:0][31:0] req_addr;
  logic [2:0][23:0] req_backlog;
  logic [2:0]       req_overwrite;
  logic [2:0]       req_wait_drain;
  logic [2:0]       req_grant = '0;
  logic [2:0]       req_clear = '0;
  logic [2:0]       read_busy;
  logic [2:0][31:0] read_oldest_row;
  logic [2:0]       ret_valid = '0;
  logic [255:0]     ret_data = '0;

  // Streams
  logic [2:0][255:0] tdata;
  logic [2:0][31:0]  tkeep;
  logic [2:0]        tlast;
  logic [2:0][31:0]  tuser;
  logic [2:0]        tvalid;
  logic [2:0]        tready = '0;
  logic [2:0]        reader_idle;

  // Table
  logic [1:0]       entry_valid;
  logic [1:0][4:0]  entry_index;
  logic [1:0][31:0] entry_row;
  logic [1:0]       entry_sample;
  logic [1:0][15:0] entry_pre;
  logic [1:0]       entry_pre_cut;
  logic [1:0][15:0] entry_post;
  logic [1:0][7:0]  entry_seq;
  logic [1:0]       entry_close;
  logic             lookup_start;
  logic [7:0]       lookup_seq;
  logic             lookup_done;
  logic             lookup_found;
  logic [31:0]      lookup_row;
  logic             row_wrapped;
  logic [4:0]       table_used;
  logic [31:0]      dropped_triggers;
  logic             trigger_dropped;
  logic [7:0]       last_seq;
  logic             seq_valid;
  logic             disp_error;

  amf_seg_table #(
    .ENTRIES (ENTRIES)
  ) u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .acq_start        (acq_start),
    .status_clear     (status_clear),
    .wr_row           (wr_row),
    .trig_valid       (trig_valid),
    .trig_row         (trig_row),
    .trig_sample      (trig_sample),
    .pre_rows         (pre_rows),
    .post_rows        (post_rows),
    .entry_valid      (entry_valid),
    .entry_index      (entry_index),
    .entry_row        (entry_row),
    .entry_sample     (entry_sample),
    .entry_pre        (entry_pre),
    .entry_pre_cut    (entry_pre_cut),
    .entry_post       (entry_post),
    .entry_seq        (entry_seq),
    .entry_close      (entry_close),
    .lookup_start     (lookup_start),
    .lookup_seq       (lookup_seq),
    .lookup_done      (lookup_done),
    .lookup_found     (lookup_found),
    .lookup_row       (lookup_row),
    .row_wrapped      (row_wrapped),
    .table_used       (table_used),
    .dropped_triggers (dropped_triggers),
    .trigger_dropped  (trigger_dropped),
    .last_seq         (last_seq),
    .seq_valid        (seq_valid)
  );

  // Window starts and request state, taken from inside the readers
  logic [1:0]       reader_launch;
  logic [1:0][31:0] reader_start_row;
  logic [2:0]       request_active;

  // Slot calculators of the three requests, also taken from inside
  logic [2:0]       slot_start;
  logic [2:0][31:0] slot_row;
  logic [2:0][23:4] slot_ring_rows;
  logic [2:0]       slot_done;
  logic [2:0][23:0] slot_value;

  assign request_active[DISP] = (u_disp.u_request.state == 2'd2);
  assign slot_start[DISP] = u_disp.u_request.u_slot.start;
  assign slot_row[DISP] = u_disp.u_request.u_slot.row;
  assign slot_ring_rows[DISP] = u_disp.u_request.u_slot.ring_rows;
  assign slot_done[DISP] = u_disp.u_request.u_slot.done;
  assign slot_value[DISP] = u_disp.u_request.u_slot.slot;

  for (genvar k = 0; k < 2; k++) begin : g_reader
    assign reader_launch[k] = u_reader.launch;
    assign reader_start_row[k] = u_reader.start_row;
    assign request_active[k] = (u_reader.u_request.state == 2'd2);
    assign slot_start[k] = u_reader.u_request.u_slot.start;
    assign slot_row[k] = u_reader.u_request.u_slot.row;
    assign slot_ring_rows[k] = u_reader.u_request.u_slot.ring_rows;
    assign slot_done[k] = u_reader.u_request.u_slot.done;
    assign slot_value[k] = u_reader.u_request.u_slot.slot;

    amf_seg_reader u_reader (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .acq_start       (acq_start),
      .acq_stopped     (acq_stopped),
      .wr_row          (wr_row),
      .ring_base       (ring_base),
      .ring_rows       (ring_rows),
      .mask            (mask[k]),
      .burst_limit     (burst[k]),
      .entry_valid     (entry_valid[k]),
      .entry_index     (entry_index[k]),
      .entry_row       (entry_row[k]),
      .entry_sample    (entry_sample[k]),
      .entry_pre       (entry_pre[k]),
      .entry_pre_cut   (entry_pre_cut[k]),
      .entry_post      (entry_post[k]),
      .entry_seq       (entry_seq[k]),
      .entry_close     (entry_close[k]),
      .ack_row         (ack_row),
      .aw_end_row      (aw_end_row),
      .aw_pend_valid   (aw_pend_valid),
      .aw_pend_row     (aw_pend_row),
      .aw_pend_rows    (aw_pend_rows),
      .req_valid       (req_valid[k]),
      .req_rows        (req_rows[k]),
      .req_addr        (req_addr[k]),
      .req_backlog     (req_backlog[k]),
      .req_overwrite   (req_overwrite[k]),
      .req_wait_drain  (req_wait_drain[k]),
      .req_grant       (req_grant[k]),
      .req_clear       (req_clear[k]),
      .read_busy       (read_busy[k]),
      .read_oldest_row (read_oldest_row[k]),
      .ret_valid       (ret_valid[k]),
      .ret_data        (ret_data),
      .tdata           (tdata[k]),
      .tkeep           (tkeep[k]),
      .tlast           (tlast[k]),
      .tuser           (tuser[k]),
      .tvalid          (tvalid[k]),
      .tready          (tready[k]),
      .idle            (reader_idle[k])
    );
  end

  amf_decimator u_disp (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .acq_start       (acq_start),
    .acq_stopped     (acq_stopped),
    .wr_row          (wr_row),
    .ring_base       (ring_base),
    .ring_rows       (ring_rows),
    .burst_limit     (burst[DISP]),
    .disp_start      (disp_start),
    .status_clear    (status_clear),
    .disp_seq        (disp_seq),
    .disp_offset     (disp_offset),
    .disp_columns    (disp_columns),
    .disp_rows       (disp_rows),
    .lookup_start    (lookup_start),
    .lookup_seq      (lookup_seq),
    .lookup_done     (lookup_done),
    .lookup_found    (lookup_found),
    .lookup_row      (lookup_row),
    .row_wrapped     (row_wrapped),
    .ack_row         (ack_row),
    .aw_end_row      (aw_end_row),
    .aw_pend_valid   (aw_pend_valid),
    .aw_pend_row     (aw_pend_row),
    .aw_pend_rows    (aw_pend_rows),
    .req_valid       (req_valid[DISP]),
    .req_rows        (req_rows[DISP]),
    .req_addr        (req_addr[DISP]),
    .req_backlog     (req_backlog[DISP]),
    .req_overwrite   (req_overwrite[DISP]),
    .req_wait_drain  (req_wait_drain[DISP]),
    .req_grant       (req_grant[DISP]),
    .req_clear       (req_clear[DISP]),
    .read_busy       (read_busy[DISP]),
    .read_oldest_row (read_oldest_row[DISP]),
    .ret_valid       (ret_valid[DISP]),
    .ret_data        (ret_data),
    .tdata           (tdata[DISP]),
    .tkeep           (tkeep[DISP]),
    .tlast           (tlast[DISP]),
    .tuser           (tuser[DISP]),
    .tvalid          (tvalid[DISP]),
    .tready          (tready[DISP]),
    .disp_error      (disp_error),
    .idle            (reader_idle[DISP])
  );

  // Checks and counts
  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  task automatic check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      fail(text);
    end
  endtask

  // Slot calculator results. Each start gives exactly one done, 29 cycles
  // later, with the row modulo the ring, and the calculator then holds that
  // slot with done low until the next start. A result whose ring size changed
  // during the division, or was 0, is not compared, because a start of
  // acquisition abandons it.
  localparam int SLOT_CYCLES = 29;
  int slot_age [3] = '{default: -1};
  logic [2:0][23:4] slot_start_rows;
  logic [2:0][23:0] slot_expected;
  bit slot_reported [3] = '{default: 0};
  int slot_results = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 3; k++) begin
        if (slot_start[k]) begin
          slot_age[k] = 0;
          slot_start_rows[k] = slot_ring_rows[k];
          slot_expected[k] = slot_ring_rows[k] == '0 ? '0 : 24'(slot_row[k] % {8'd0, slot_ring_rows[k], 4'd0});
          slot_reported[k] = 0;
        end else if (slot_age[k] >= 0) begin
          slot_age[k]++;
          if (slot_age[k] == SLOT_CYCLES) begin
            slot_results++;
            check(slot_done[k], $sformatf("slot calculator %0d: no done %0d cycles after its start", k, SLOT_CYCLES));
            if (slot_ring_rows[k] == slot_start_rows[k] && slot_ring_rows[k] != '0) begin
              check(slot_value[k] == slot_expected[k],
                    $sformatf("slot calculator %0d: slot 0x%06h, expected 0x%06h", k, slot_value[k], slot_expected[k]));
            end
            slot_expected[k] = slot_value[k];
          end else if (!slot_reported[k] && (slot_done[k] || (slot_age[k] > SLOT_CYCLES && slot_value[k] != slot_expected[k]))) begin
            slot_reported[k] = 1;
            fail($sformatf("slot calculator %0d: done %0d, slot 0x%06h, %0d cycles after its start (result 0x%06h)", k,
                           slot_done[k], slot_value[k], slot_age[k], slot_expected[k]));
          end
        end
      end
    end
  end

  // Lane word of a row, a fixed scramble of the row and lane numbers
  function automatic logic [31:0] row_word(input logic [31:0] row, input int lane);
    logic [31:0] x;
    x = row * 32'h9E37_79B1;
    x = x ^ (32'(lane) * 32'h85EB_CA77);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic logic [255:0] row_data(input logic [31:0] row);
    logic [255:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[32*lane+:32] = row_word(row, lane);
    end
    return data;
  endfunction

  // Settings of the running phase
  int unsigned ring_size;
  int          row_percent = 50;
  int          drain_percent = 30;
  int          ready_percent[3] = '{100, 100, 100};
  int          return_gap_percent = 20;
  int          return_spread = 6;
  bit          running = 1'b0;

  // Drain and DDR model
  logic [31:0] ddr_row [0:4095];
  logic [31:0] b_end_q[$];
  int          b_time_q[$];
  int          pend_age = 0;
  bit          drain_grant_now = 1'b0;
  bit          drain_last = 1'b0;

  // Reads in flight, in grant order. One queue holds all readers, because
  // arrays of queues lose entries in Verilator 5.046.
  typedef struct packed {
    logic [31:0] reader;
    logic [31:0] slot;
    logic [31:0] rows;
    logic [31:0] time_ready;
  } read_t;

  read_t       read_q[$];

  // Windows and spans the bench expects
  typedef struct packed {
    logic [31:0] seq;
    logic [31:0] index;
    logic [31:0] trigger;
    logic [31:0] sample;
    logic [31:0] pre;
    logic [31:0] pre_cut;
    logic [31:0] start;
    logic [31:0] rows;
  } window_t;

  typedef struct packed {
    logic [31:0] seq;
    logic [31:0] error;
    logic [31:0] start;
    logic [31:0] start_cut;
    logic [31:0] columns;
    logic [31:0] column_rows;
  } span_t;

  window_t     phase_windows[$];
  int          received[2] = '{0, 0};
  int          requested_rows[2][0:255];
  span_t       span_q[$];
  window_t     active_window[2];
  bit          launched[2] = '{1'b0, 1'b0};
  bit          known[2] = '{1'b0, 1'b0};
  int          phase_closes[2] = '{0, 0};
  logic [31:0] next_request_row[3];
  logic [31:0] span_end_row;
  int          windows_done[3] = '{0, 0, 0};
  int          windows_cut[3] = '{0, 0, 0};
  int          windows_stop_cut[3] = '{0, 0, 0};
  int          empty_cuts = 0;

  // Trigger table model
  typedef struct packed {
    logic [31:0] row;
    logic [31:0] pre;
    logic [31:0] post;
  } trigger_t;

  trigger_t    trigger_q[$];
  logic [31:0] recorded_start [0:255];
  logic [7:0]  seq_model = '0;
  int          tail_model = 0;
  int          recorded_count = 0;
  int          dropped_count = 0;
  int          closes[2] = '{0, 0};
  int          phase_recorded = 0;
  int          record_check = 0;
  trigger_t    record_trigger;
  logic        record_sample;
  int          dropped_before = 0;

  // Received words of the window in progress, per reader
  logic [31:0] got_words[2][0:8191];
  int          got_count[2] = '{0, 0};
  int          got_columns = 0;
  logic [255:0] held_data[3];
  logic [31:0] held_user[3];
  bit          held[3] = '{1'b0, 1'b0, 1'b0};

  // Enabled lanes of a mask, in lane order
  function automatic int mask_words(input logic [7:0] lanes);
    int n;
    n = 0;
    for (int i = 0; i < 8; i++) begin
      n += int'(lanes[i]);
    end
    return n;
  endfunction

  // Arbiter and port decisions, taken in the middle of each cycle
  always @(negedge clk) begin
    logic [2:0] ask;
    bit         hold;
    bit         drain_ask;
    int         pick;
    int         count;
    logic [31:0] fill;
    logic [31:0] overlap;

    req_grant = '0;
    req_clear = '0;
    drain_grant_now = 1'b0;
    if (rst_n && !acq_start) begin
      ask = req_valid & {3{!drain_last}};
      hold = 1'b0;
      for (int k = 0; k < 3; k++) begin
        overlap = aw_pend_row + 32'(aw_pend_rows) - read_oldest_row[k] - ring_size - 32'd1;
        if (read_busy[k] && !overlap[31]) begin
          hold = 1'b1;
        end
      end
      drain_ask = aw_pend_valid && (pend_age >= 3) && !hold;
      fill = wr_row - aw_end_row;
      if (drain_ask && (fill > 32'd256 || ask == '0 || ($urandom % 100) < drain_percent)) begin
        drain_grant_now = 1'b1;
        req_clear = req_valid & req_overwrite;
      end else if (ask != '0) begin
        count = 0;
        for (int k = 0; k < 3; k++) begin
          count += int'(ask[k]);
        end
        pick = $urandom % count;
        for (int k = 0; k < 3; k++) begin
          if (ask[k]) begin
            if (pick == 0) begin
              req_grant[k] = 1'b1;
            end
            pick--;
          end
        end
      end
    end
  end

  // The window a reader works on is its next one in record order; the bench
  // records it a few cycles after the table does, so look it up when used.
  task automatic find_window(input int k);
    if (!known[k]) begin
      check(phase_windows.size() > phase_closes[k], $sformatf("reader %0d works on a window never recorded", k));
      active_window[k] = phase_windows[phase_closes[k]];
      known[k] = 1'b1;
      check(next_request_row[k] == active_window[k].start, $sformatf("reader %0d started at row %0d, expected %0d", k, next_request_row[k], active_window[k].start));
    end
  endtask

  // Check a granted read against the ordering rules
  task automatic check_grant(input int k);
    logic [31:0] first;
    logic [31:0] slot;
    logic [31:0] addr_row;
    logic [31:0] rows;
    logic [31:0] window_end;
    read_t       read;
    if (k != DISP) begin
      find_window(k);
    end
    first = next_request_row[k];
    rows = 32'(req_rows[k]);
    slot = first % ring_size;
    addr_row = 32'(ring_base) * 16 + slot;
    if (k == DISP) begin
      window_end = span_end_row;
    end else begin
      window_end = active_window[k].start + active_window[k].rows;
    end
    check(k == DISP || launched[k], $sformatf("reader %0d requests with no open window", k));
    check(rows >= 1 && rows <= 32'(burst[k]), $sformatf("reader %0d burst of %0d rows", k, rows));
    check(req_addr[k] == {addr_row[26:0], 5'd0}, $sformatf("reader %0d address %h for row %0d", k, req_addr[k], first));
    check(slot + rows <= ring_size, $sformatf("reader %0d read crosses the ring's end", k));
    check((addr_row % 128) + rows <= 128, $sformatf("reader %0d read crosses a 4 KB page", k));
    check(first + rows <= ack_row, $sformatf("reader %0d reads row %0d, acknowledged %0d", k, first + rows - 1, ack_row));
    check(first + ring_size >= aw_end_row, $sformatf("reader %0d reads overwritten row %0d", k, first));
    check(first + rows <= window_end, $sformatf("reader %0d reads rows %0d..%0d past its window end %0d", k, first, first + rows - 1, window_end));
    read.reader = 32'(k);
    read.slot = slot;
    read.rows = rows;
    read.time_ready = 32'(cycle + 3 + ($urandom % return_spread));
    read_q.push_back(read);
    next_request_row[k] = first + rows;
  endtask

  // Registered request flags follow the previous cycle's pointers, taken
  // in the middle of each cycle
  logic [31:0] now_next_row[3];
  logic [31:0] now_end_row[3];
  bit          now_active[3];
  logic [31:0] now_pend_end;
  bit          now_pend_valid;
  logic [31:0] now_ack_row;
  logic [31:0] now_wr_row;
  logic [31:0] last_next_row[3];
  logic [31:0] last_end_row[3];
  bit          last_active[3] = '{1'b0, 1'b0, 1'b0};
  logic [31:0] last_pend_end;
  bit          last_pend_valid;
  logic [31:0] last_ack_row;
  logic [31:0] last_wr_row;

  always @(negedge clk) begin
    last_next_row = now_next_row;
    last_end_row = now_end_row;
    last_active = now_active;
    last_pend_end = now_pend_end;
    last_pend_valid = now_pend_valid;
    last_ack_row = now_ack_row;
    last_wr_row = now_wr_row;
    for (int k = 0; k < 3; k++) begin
      now_next_row[k] = next_request_row[k];
      now_active[k] = request_active[k] && !acq_start;
      if (k == DISP) begin
        now_end_row[k] = span_end_row;
      end else begin
        now_end_row[k] = active_window[k].start + active_window[k].rows;
        now_active[k] = now_active[k] && known[k];
      end
    end
    now_pend_end = aw_pend_row + 32'(aw_pend_rows);
    now_pend_valid = aw_pend_valid;
    now_ack_row = ack_row;
    now_wr_row = wr_row;
  end

  always @(posedge clk) begin
    logic [31:0] pend_gap;
    bit          waiting;
    for (int k = 0; k < 3; k++) begin
      if (rst_n && last_active[k]) begin
        pend_gap = last_pend_end - last_next_row[k] - ring_size - 32'd1;
        if (req_valid[k]) begin
          check(req_overwrite[k] == (last_pend_valid && !pend_gap[31]), $sformatf("reader %0d req_overwrite %0d for row %0d", k, req_overwrite[k], last_next_row[k]));
          check(32'(req_backlog[k]) == last_end_row[k] - last_next_row[k], $sformatf("reader %0d backlog %0d", k, req_backlog[k]));
          check(!req_wait_drain[k], $sformatf("reader %0d waits for the drain with a request", k));
        end
        waiting = last_next_row[k] < last_wr_row && last_next_row[k] >= last_ack_row && last_next_row[k] < last_end_row[k];
        check(req_wait_drain[k] == waiting, $sformatf("reader %0d req_wait_drain %0d at row %0d", k, req_wait_drain[k], last_next_row[k]));
      end
    end
  end

  // Model state, updated at each edge like registers
  always @(posedge clk) begin
    logic [31:0] avail;
    logic [31:0] group_left;
    int          ready_count;
    int          pick;
    int          chosen;
    int          first_read[3];
    read_t       beat;

    drain_last <= drain_grant_now;

    // Restart the drain and the rows at each start
    if (acq_start) begin
      wr_row <= '0;
      ack_row <= '0;
      aw_end_row <= '0;
      aw_pend_valid <= 1'b0;
      acq_stopped <= 1'b0;
      pend_age <= 0;
      b_end_q.delete();
      b_time_q.delete();
      for (int i = 0; i < 4096; i++) begin
        ddr_row[i] = UNWRITTEN;
      end
    end else begin

    // Reader grants
    for (int k = 0; k < 3; k++) begin
      if (req_grant[k]) begin
        check(req_valid[k], $sformatf("grant to reader %0d without a request", k));
        check_grant(k);
      end
    end

    // Drain grant writes the DDR at once and answers later
    if (drain_grant_now) begin
      for (int i = 0; i < int'(aw_pend_rows); i++) begin
        ddr_row[(aw_pend_row + 32'(i)) % ring_size] = aw_pend_row + 32'(i);
      end
      aw_end_row <= aw_pend_row + 32'(aw_pend_rows);
      b_end_q.push_back(aw_pend_row + 32'(aw_pend_rows));
      b_time_q.push_back(cycle + 4 + ($urandom % 12));
      aw_pend_valid <= 1'b0;
      pend_age <= 0;
    end else if (!aw_pend_valid) begin
      avail = wr_row - aw_end_row;
      group_left = 32'd16 - (aw_end_row % 16);
      pend_age <= 0;
      if (avail >= group_left) begin
        aw_pend_valid <= 1'b1;
        aw_pend_row <= aw_end_row;
        aw_pend_rows <= 5'(group_left);
      end else if (acq_stopped && avail != 0) begin
        aw_pend_valid <= 1'b1;
        aw_pend_row <= aw_end_row;
        aw_pend_rows <= 5'(avail);
      end
    end else begin
      pend_age <= pend_age + 1;
    end

    // B responses in order
    if (b_end_q.size() != 0 && b_time_q[0] <= cycle) begin
      ack_row <= b_end_q.pop_front();
      void'(b_time_q.pop_front());
    end

    // Acquisition
    if (running && (wr_row - aw_end_row) < 32'd480 && ($urandom % 100) < row_percent) begin
      wr_row <= wr_row + 32'd1;
    end
    end

    // R beats, one a cycle, in order per reader and interleaved between them
    ret_valid <= '0;
    ready_count = 0;
    first_read = '{-1, -1, -1};
    for (int i = 0; i < read_q.size(); i++) begin
      if (first_read[read_q[i].reader] < 0) begin
        first_read[read_q[i].reader] = i;
        if (int'(read_q[i].time_ready) <= cycle) begin
          ready_count++;
        end
      end
    end
    if (ready_count != 0 && ($urandom % 100) >= return_gap_percent) begin
      pick = $urandom % ready_count;
      chosen = -1;
      for (int k = 0; k < 3; k++) begin
        if (first_read[k] >= 0 && int'(read_q[first_read[k]].time_ready) <= cycle) begin
          if (pick == 0) begin
            chosen = first_read[k];
          end
          pick--;
        end
      end
      beat = read_q[chosen];
      ret_valid[beat.reader] <= 1'b1;
      ret_data <= row_data(ddr_row[beat.slot]);
      beat.slot = (beat.slot + 1) % ring_size;
      beat.rows = beat.rows - 1;
      if (beat.rows == 0) begin
        read_q.delete(chosen);
      end else begin
        read_q[chosen] = beat;
      end
    end

    // Consumers
    for (int k = 0; k < 3; k++) begin
      tready[k] <= ($urandom % 100) < ready_percent[k];
    end
  end

  // Triggers: pulse each one once its row is complete, then see it recorded or dropped
  always @(posedge clk) begin
    trig_valid <= 1'b0;
    if (record_check == 1) begin
      check_record();
    end
    if (record_check != 0) begin
      record_check <= record_check - 1;
    end else if (trigger_q.size() != 0 && trigger_q[0].row < wr_row && !trig_valid) begin
      record_trigger = trigger_q.pop_front();
      record_sample = 1'($urandom % 2);
      trig_valid <= 1'b1;
      trig_row <= record_trigger.row;
      trig_sample <= record_sample;
      pre_rows <= record_trigger.pre[15:0];
      post_rows <= record_trigger.post[15:0];
      record_check <= 3;
      dropped_before = int'(dropped_triggers);
    end
  end

  task automatic check_record();
    window_t window;
    logic [31:0] pre;
    int in_use;
    in_use = recorded_count - ((closes[0] < closes[1]) ? closes[0] : closes[1]);
    if (int'(dropped_triggers) == dropped_before + 1) begin
      dropped_count++;
      check(in_use >= ENTRIES - 1, $sformatf("trigger at row %0d dropped with %0d entries in use", record_trigger.row, in_use));
      check(trigger_dropped, "TRIGGER_DROPPED not set after a drop");
    end else begin
      check(seq_valid && last_seq == seq_model, $sformatf("trigger at row %0d not recorded as %0d", record_trigger.row, seq_model));
      check(in_use < ENTRIES, "trigger recorded in a full table");
      pre = (record_trigger.pre > record_trigger.row) ? record_trigger.row : record_trigger.pre;
      window.seq = 32'(seq_model);
      window.index = 32'(tail_model);
      window.trigger = record_trigger.row;
      window.sample = 32'(record_sample);
      window.pre = pre;
      window.pre_cut = 32'(record_trigger.pre > record_trigger.row);
      window.start = record_trigger.row - pre;
      window.rows = pre + record_trigger.post + 1;
      phase_windows.push_back(window);
      recorded_start[seq_model] = record_trigger.row;
      seq_model = seq_model + 8'd1;
      tail_model = (tail_model + 1) % ENTRIES;
      recorded_count++;
      phase_recorded++;
    end
    check(int'(dropped_triggers) == dropped_count, "DROPPED_TRIGGERS differs from the drops seen");
  endtask

  // Follow each reader from the start of a window to its close
  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst_n && reader_launch[k]) begin
        launched[k] = 1'b1;
        known[k] = 1'b0;
        next_request_row[k] = reader_start_row[k];
      end
      if (rst_n && entry_close[k]) begin
        if (mask[k] != '0) begin
          check(launched[k], $sformatf("reader %0d closed an entry it never started", k));
          find_window(k);
          check_close(k);
          requested_rows[k][phase_closes[k] % 256] = int'(next_request_row[k] - active_window[k].start);
        end
        closes[k]++;
        phase_closes[k]++;
        launched[k] = 1'b0;
      end
    end
    if (rst_n && u_disp.launch) begin
      next_request_row[DISP] = u_disp.start_row;
      span_end_row = u_disp.start_row + u_disp.product;
    end
  end

  // A window ends early only at a row that can no longer be read
  task automatic check_close(input int k);
    logic [31:0] end_row;
    end_row = active_window[k].start + active_window[k].rows;
    if (next_request_row[k] != end_row) begin
      windows_cut[k]++;
      if (acq_stopped && next_request_row[k] == wr_row) begin
        windows_stop_cut[k]++;
      end else begin
        check(next_request_row[k] + ring_size < aw_end_row, $sformatf("reader %0d cut at row %0d, which is still readable", k, next_request_row[k]));
      end
    end
  endtask

  // Compare each reader's beats with the expected window
  task automatic receive_beat(input int k);
    window_t     window;
    int          words;
    int          lanes;
    logic [31:0] expected;
    int          row_index;
    int          lane_list[$];
    int          requested;
    int          n;

    check(phase_windows.size() > received[k], $sformatf("reader %0d sent a beat with no window open", k));
    window = phase_windows[received[k]];
    check(tuser[k][4:0] == window.index[4:0], $sformatf("reader %0d entry index %0d, expected %0d", k, tuser[k][4:0], window.index));
    check(tuser[k][6] == window.pre_cut[0], $sformatf("reader %0d PRE_CUT %0d", k, tuser[k][6]));
    check(tuser[k][7] == window.sample[0], $sformatf("reader %0d marked sample %0d", k, tuser[k][7]));
    check(tuser[k][15:8] == window.seq[7:0], $sformatf("reader %0d sequence %0d, expected %0d", k, tuser[k][15:8], window.seq));
    check(tuser[k][31:16] == window.pre[15:0], $sformatf("reader %0d pre count %0d, expected %0d", k, tuser[k][31:16], window.pre));
    check(tlast[k] || !tuser[k][5], $sformatf("reader %0d CUT before the last beat", k));

    // tkeep is whole words from word 0, all of them before the last beat
    words = 0;
    for (int w = 0; w < 8; w++) begin
      if (tkeep[k][4*w+:4] == 4'hF) begin
        words = w + 1;
      end
    end
    check(tkeep[k] == 32'((64'd1 << (4 * words)) - 1), $sformatf("reader %0d tkeep %h", k, tkeep[k]));
    check(tlast[k] || words == 8, $sformatf("reader %0d partial beat before tlast", k));
    for (int w = 0; w < words; w++) begin
      got_words[k][got_count[k]] = tdata[k][32*w+:32];
      got_count[k]++;
    end
    if (!tlast[k]) begin
      return;
    end

    // Every requested row, whole, and CUT only when rows were left out
    lanes = mask_words(mask[k]);
    for (int i = 0; i < 8; i++) begin
      if (mask[k][i]) begin
        lane_list.push_back(i);
      end
    end
    n = got_count[k];
    if (phase_closes[k] > received[k]) begin
      requested = requested_rows[k][received[k] % 256];
    end else begin
      find_window(k);
      requested = int'(next_request_row[k] - active_window[k].start);
    end
    check(n == lanes * requested, $sformatf("reader %0d sent %0d words for %0d requested rows", k, n, requested));
    if (n == 0) begin
      empty_cuts++;
    end
    check(tuser[k][5] == (requested != int'(window.rows)), $sformatf("reader %0d CUT %0d after %0d of %0d rows", k, tuser[k][5], requested, window.rows));
    for (int w = 0; w < n && w < lanes * int'(window.rows); w++) begin
      row_index = w / lanes;
      expected = row_word(window.start + 32'(row_index), lane_list[w % lanes]);
      if (got_words[k][w] != expected) begin
        fail($sformatf("reader %0d seq %0d word %0d (row %0d) is %h, expected %h", k, window.seq, w, window.start + 32'(row_index), got_words[k][w], expected));
        break;
      end
    end
    checks++;
    got_count[k] = 0;
    received[k]++;
    windows_done[k]++;
  endtask

  // Compare the decimator's beats with the expected span
  task automatic receive_column();
    span_t        span;
    logic [255:0] expected;
    logic signed [11:0] sample;
    logic signed [11:0] least;
    logic signed [11:0] most;
    logic [31:0]  word;
    logic [31:0]  first;

    span = span_q[0];
    check(span_q.size() != 0, "decimator sent a beat with no span open");
    check(tuser[DISP][7:0] == span.seq[7:0], $sformatf("decimator DISP_SEQ %0d, expected %0d", tuser[DISP][7:0], span.seq));
    check(tuser[DISP][8] == span.error[0], $sformatf("decimator ERROR %0d", tuser[DISP][8]));
    check(tuser[DISP][15:11] == '0, "decimator tuser bits 15:11 not 0");
    if (span.error[0]) begin
      check(tlast[DISP] && tkeep[DISP] == '0 && tuser[DISP][31:16] == '0, "decimator error record malformed");
      check(tuser[DISP][10:9] == '0, "decimator error record with CUT or START_CUT");
      void'(span_q.pop_front());
      windows_done[DISP]++;
      return;
    end
    check(tuser[DISP][10] == span.start_cut[0], $sformatf("decimator START_CUT %0d", tuser[DISP][10]));
    if (tuser[DISP][9]) begin
      check(tlast[DISP] && tkeep[DISP] == '0 && tuser[DISP][31:16] == '0, "decimator CUT beat malformed");
      check(got_columns < int'(span.columns), "decimator CUT after every column");
      windows_cut[DISP]++;
      if (acq_stopped) begin
        first = span.start + 32'(got_columns) * span.column_rows;
        if (first + span.column_rows <= wr_row && first + span.column_rows + ring_size >= aw_end_row) begin
          fail($sformatf("decimator cut before column %0d, whose rows are all readable", got_columns));
        end
      end
      got_columns = 0;
      void'(span_q.pop_front());
      windows_done[DISP]++;
      return;
    end
    check(tuser[DISP][31:16] == 16'(got_columns), $sformatf("decimator column %0d, expected %0d", tuser[DISP][31:16], got_columns));
    check(tkeep[DISP] == '1, "decimator column beat without full tkeep");
    first = span.start + 32'(got_columns) * span.column_rows;
    for (int lane = 0; lane < 8; lane++) begin
      least = 12'sh7FF;
      most = -12'sh800;
      for (int r = 0; r < int'(span.column_rows); r++) begin
        word = row_word(first + 32'(r), lane);
        for (int s = 0; s < 2; s++) begin
          sample = word[16*s+:12];
          if (sample < least) begin
            least = sample;
          end
          if (sample > most) begin
            most = sample;
          end
        end
      end
      expected[32*lane+:32] = {{4{most[11]}}, most, {4{least[11]}}, least};
    end
    check(tdata[DISP] == expected, $sformatf("decimator column %0d min/max %h, expected %h", got_columns, tdata[DISP], expected));
    got_columns++;
    check(tlast[DISP] == (got_columns == int'(span.columns)), $sformatf("decimator tlast %0d on column %0d", tlast[DISP], got_columns - 1));
    if (tlast[DISP]) begin
      got_columns = 0;
      void'(span_q.pop_front());
      windows_done[DISP]++;
    end
  endtask

  // Stream sinks, with the hold rule of AXI4-Stream
  always @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (held[k]) begin
        check(tvalid[k] && tdata[k] == held_data[k] && tuser[k] == held_user[k], $sformatf("stream %0d changed while stalled", k));
      end
      held[k] = tvalid[k] && !tready[k];
      held_data[k] = tdata[k];
      held_user[k] = tuser[k];
      if (rst_n && tvalid[k] && tready[k]) begin
        if (k == DISP) begin
          receive_column();
        end else begin
          receive_beat(k);
        end
      end
    end
  end

  // Sequences
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic start_acquisition(input int unsigned base_rows, input int unsigned rows);
    @(posedge clk);
    ring_base <= 23'(base_rows / 16);
    ring_rows <= 20'(rows / 16);
    ring_size = rows;
    @(posedge clk);
    acq_start <= 1'b1;
    status_clear <= 1'b1;
    tail_model = 0;
    dropped_count = 0;
    phase_recorded = 0;
    phase_closes = '{0, 0};
    phase_windows.delete();
    received = '{0, 0};
    @(posedge clk);
    acq_start <= 1'b0;
    status_clear <= 1'b0;
    @(posedge clk);
    running = 1'b1;
  endtask

  task automatic stop_acquisition();
    running = 1'b0;
    @(posedge clk);
    acq_stopped <= 1'b1;
  endtask

  task automatic wait_rows(input int unsigned row);
    while (wr_row < row) begin
      @(posedge clk);
    end
  endtask

  function automatic bit reader_done(input int k);
    return mask[k] == '0 || received[k] == phase_windows.size();
  endfunction

  task automatic wait_idle(input string phase);
    int start;
    start = cycle;
    while (!(table_used == 0 && reader_idle == 3'b111 && tvalid == '0 && ack_row == wr_row && trigger_q.size() == 0 && record_check == 0 && span_q.size() == 0 && reader_done(0) && reader_done(1))) begin
      @(posedge clk);
      if (cycle - start > 60000) begin
        fail($sformatf("%s: not idle (table %0d, idle %b, windows %0d/%0d, spans %0d)", phase, table_used, reader_idle, received[0], received[1], span_q.size()));
        return;
      end
    end
  endtask

  task automatic add_trigger(input int unsigned row, input int unsigned pre, input int unsigned post);
    trigger_t trigger;
    trigger.row = row;
    trigger.pre = pre;
    trigger.post = post;
    trigger_q.push_back(trigger);
  endtask

  // Start a span; the bench knows whether the sequence number is in the table
  task automatic display(input logic [7:0] seq, input bit known, input int offset, input int columns, input int column_rows);
    span_t span;
    longint start;
    wait (span_q.size() == 0 && reader_idle[DISP]);
    @(posedge clk);
    disp_seq <= seq;
    disp_offset <= 32'(offset);
    disp_columns <= 16'(columns);
    disp_rows <= 16'(column_rows);
    disp_start <= 1'b1;
    span.seq = 32'(seq);
    span.error = 32'(!known);
    if (known) begin
      start = longint'(recorded_start[seq]) + longint'(offset);
      span.start_cut = 32'(start < 0);
      span.start = (start < 0) ? 32'd0 : 32'(start);
    end else begin
      span.start_cut = 0;
      span.start = 0;
    end
    span.columns = 32'(columns);
    span.column_rows = 32'(column_rows);
    if (!known || columns != 0) begin
      span_q.push_back(span);
    end
    @(posedge clk);
    disp_start <= 1'b0;
  endtask

  // A start while a span is being sent must be ignored
  task automatic display_while_busy();
    wait (!reader_idle[DISP]);
    @(posedge clk);
    disp_seq <= 8'hEE;
    disp_start <= 1'b1;
    @(posedge clk);
    disp_start <= 1'b0;
  endtask

  task automatic report_phase(input string phase);
    $display("[%0d] %s: windows meas %0d host %0d disp %0d, cut %0d/%0d/%0d, at stop %0d/%0d, recorded %0d, dropped %0d, errors %0d", cycle, phase, windows_done[0], windows_done[1], windows_done[2], windows_cut[0], windows_cut[1], windows_cut[2], windows_stop_cut[0], windows_stop_cut[1], phase_recorded, dropped_count, errors);
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    int seed;
    int cuts;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("amf_seg_tb: table of %0d entries", ENTRIES);
    for (int i = 0; i < 4096; i++) begin
      ddr_row[i] = UNWRITTEN;
    end
    ring_size = 64;
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(2);

    // Masks of 1 and 3 lanes, unaligned ring, windows over the ring's end and the stop
    $display("[%0d] phase masks: meas 1 lane, host 3 lanes", cycle);
    mask[MEAS] = 8'h01;
    mask[HOST] = 8'h92;
    burst = {4'd8, 4'd3, 4'd8};
    ready_percent = '{70, 0, 80};
    start_acquisition(32'h0001_0E00 / 32, 1024);
    add_trigger(5, 20, 10);
    add_trigger(300, 7, 12);
    add_trigger(600, 100, 200);
    add_trigger(1000, 40, 60);
    add_trigger(1350, 10, 400);
    wait_rows(320);
    display(8'(seq_model - 1), 1'b1, -50, 5, 7);
    display_while_busy();
    display(8'(seq_model - 1), 1'b1, -400, 3, 4);
    display(8'(seq_model + 40), 1'b0, 0, 4, 4);
    ready_percent = '{70, 60, 80};
    wait_rows(1100);
    display(8'(seq_model - 1), 1'b1, 0, 0, 4);
    wait_rows(1360);
    display(8'(seq_model - 1), 1'b1, -10, 30, 20);
    wait_rows(1400);
    stop_acquisition();
    wait_idle("masks");
    check(windows_stop_cut[MEAS] == 1 && windows_stop_cut[HOST] == 1, "windows past the stop were not cut at the stop");
    check(windows_cut[DISP] == 1, "span past the stop was not cut");
    check(disp_error, "DISP_ERROR not set by the error record");
    report_phase("masks");

    // Every lane on meas, host disabled, readers trailing the drain
    $display("[%0d] phase lanes: meas 8 lanes, host disabled", cycle);
    mask[MEAS] = 8'hFF;
    mask[HOST] = 8'h00;
    burst = {4'd5, 4'd8, 4'd2};
    ready_percent = '{90, 100, 100};
    start_acquisition(32'h0004_0000 / 32, 256);
    check(!disp_error, "DISP_ERROR survived the start");
    add_trigger(40, 3, 2);
    add_trigger(90, 0, 0);
    add_trigger(150, 16, 200);
    add_trigger(400, 33, 9);
    wait_rows(160);
    display(8'(seq_model - 1), 1'b1, 3, 9, 3);
    wait_rows(500);
    stop_acquisition();
    wait_idle("lanes");
    report_phase("lanes");

    // A stalled consumer on a small ring loses its window to the drain
    $display("[%0d] phase cut: meas stalled on a 64-row ring", cycle);
    mask[MEAS] = 8'h0F;
    mask[HOST] = 8'h01;
    burst = {4'd8, 4'd8, 4'd8};
    ready_percent = '{0, 100, 100};
    row_percent = 50;
    cuts = windows_cut[MEAS];
    start_acquisition(32'h0002_0200 / 32, 64);
    add_trigger(100, 30, 300);
    // Both readers reach this window only after the drain has lapped it
    add_trigger(150, 0, 10);
    wait_rows(700);
    ready_percent = '{80, 100, 100};
    wait_rows(800);
    stop_acquisition();
    wait_idle("cut");
    check(windows_cut[MEAS] == cuts + 2, "stalled windows were not cut");
    check(empty_cuts == 2, $sformatf("%0d windows ended on an empty beat, expected 2", empty_cuts));
    report_phase("cut");

    // A slow consumer trails the drain by a lap while its reads return late,
    // so the drain must wait for them (the DDR model writes at the AW grant)
    $display("[%0d] phase trail: meas one lap behind the drain", cycle);
    mask[MEAS] = 8'hFF;
    mask[HOST] = 8'h00;
    ready_percent = '{40, 100, 100};
    return_spread = 40;
    drain_percent = 60;
    cuts = windows_cut[MEAS];
    start_acquisition(32'h0003_0000 / 32, 64);
    add_trigger(20, 0, 900);
    wait_rows(950);
    stop_acquisition();
    wait_idle("trail");
    return_spread = 6;
    drain_percent = 30;
    report_phase("trail");

    // A full table drops triggers until an entry is freed
    $display("[%0d] phase full: both consumers stalled", cycle);
    mask[MEAS] = 8'h03;
    mask[HOST] = 8'h80;
    ready_percent = '{0, 0, 100};
    start_acquisition(0, 1024);
    for (int i = 0; i < ENTRIES + 4; i++) begin
      add_trigger(10 + 10 * i, 2, 100);
    end
    wait_rows(260);
    wait (trigger_q.size() == 0 && record_check == 0);
    check(dropped_count == 4 && dropped_triggers == 32'd4, $sformatf("%0d triggers dropped, expected 4", dropped_triggers));
    check(table_used == 5'(ENTRIES), $sformatf("table holds %0d entries", table_used));
    check(trigger_dropped, "TRIGGER_DROPPED not set");
    display(8'(seq_model - 3), 1'b1, 0, 2, 2);
    display(8'(seq_model), 1'b0, 0, 2, 2);
    @(posedge clk);
    status_clear <= 1'b1;
    @(posedge clk);
    status_clear <= 1'b0;
    @(posedge clk);
    check(!trigger_dropped && dropped_triggers == 32'd4, "CLEAR did not clear only the sticky flag");
    ready_percent = '{60, 70, 100};
    wait_rows(300);
    stop_acquisition();
    wait_idle("full");
    report_phase("full");

    check(slot_results > 0, "no slot calculator finished");
    $display("%0d slot calculator results", slot_results);
    $display("%0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
