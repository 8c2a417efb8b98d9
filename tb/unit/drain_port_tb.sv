// Drain, port and arbiter testbench
`timescale 1ns/1ps

module drain_port_tb;

  // Ring, timeout and watermark of the runs
  localparam int RING_SIZE = 96;
  localparam logic [31:0] FIRST_BASE = 32'h0003_0E00;
  localparam logic [31:0] SECOND_BASE = 32'h0010_0200;
  localparam int FLUSH_TIMEOUT = 40;
  localparam int LONG_TIMEOUT = 4000;
  localparam int WATERMARK = 48;
  localparam int FIRST_ROWS = 900;
  localparam int SECOND_ROWS = 2000;
  localparam int WATCHDOG = 60000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  int cycle = 0;
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stop at the first miss
  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "drain, port and arbiter bench failed");
  endtask

  // Row contents: lane 0 holds the row number, the others a hash of it
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] row_data(input int row, input int acquisition);
    logic [255:0] data;
    data[31:0] = row;
    for (int lane = 1; lane < 8; lane++) begin
      data[32*lane +: 32] = mix(row * 8 + lane + (acquisition << 24));
    end
    return data;
  endfunction

  // Boundary signals
  logic              acq_start = 1'b0;
  logic              acq_stopped = 1'b0;
  logic              status_clear = 1'b0;
  logic [31:0]       wr_row = '0;
  logic [31:9]       ring_base;
  logic [23:4]       ring_rows;
  logic [15:0]       flush_timeout;
  logic [8:0]        watermark;
  logic [9:0]        fill;
  logic [7:0]        fifo_rd_en;
  logic [71:0]       fifo_rd_addr;
  logic [255:0]      fifo_rd_data;
  logic [31:0]       rd_row;
  logic [2:0]        req_valid;
  logic [2:0][3:0]   req_rows;
  logic [2:0][31:0]  req_addr;
  logic [2:0]        req_overwrite;
  logic [2:0][23:0]  req_backlog;
  logic [2:0]        req_wait_drain;
  logic [2:0]        req_grant;
  logic [2:0]        req_clear;
  logic [2:0]        read_busy;
  logic [2:0][31:0]  read_oldest_row;
  logic [2:0]        ret_valid;
  logic [255:0]      ret_data;
  logic [31:0]       ack_row;
  logic [31:0]       aw_end_row;
  logic              aw_pend_valid;
  logic [31:0]       aw_pend_row;
  logic [4:0]        aw_pend_rows;

  // Signals inside the region
  logic              drain_req;
  logic              drain_grant;
  logic              aw_free;
  logic              ar_free;
  logic [31:0]       aw_addr;
  logic [3:0]        aw_len;
  logic              w_push;
  logic [255:0]      w_row;
  logic              w_last;
  logic              w_pop;
  logic              b_done;
  logic              drain_idle;
  logic              port_idle;
  logic              axi_error;

  // AXI4
  logic [31:0]       m_axi_awaddr;
  logic [7:0]        m_axi_awlen;
  logic              m_axi_awvalid;
  logic              m_axi_awready = 1'b0;
  logic [255:0]      m_axi_wdata;
  logic              m_axi_wlast;
  logic              m_axi_wvalid;
  logic              m_axi_wready = 1'b0;
  logic [1:0]        m_axi_bresp = '0;
  logic              m_axi_bvalid = 1'b0;
  logic              m_axi_bready;
  logic [1:0]        m_axi_arid;
  logic [31:0]       m_axi_araddr;
  logic [7:0]        m_axi_arlen;
  logic              m_axi_arvalid;
  logic              m_axi_arready = 1'b0;
  logic [1:0]        m_axi_rid = '0;
  logic [255:0]      m_axi_rdata = '0;
  logic [1:0]        m_axi_rresp = '0;
  logic              m_axi_rlast = 1'b0;
  logic              m_axi_rvalid = 1'b0;
  logic              m_axi_rready;

  // Units under test
  amf_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .acq_start       (acq_start),
    .acq_stopped     (acq_stopped),
    .wr_row          (wr_row),
    .ring_base       (ring_base),
    .ring_rows       (ring_rows),
    .flush_timeout   (flush_timeout),
    .fifo_rd_en      (fifo_rd_en),
    .fifo_rd_addr    (fifo_rd_addr),
    .fifo_rd_data    (fifo_rd_data),
    .rd_row          (rd_row),
    .read_busy       (read_busy),
    .read_oldest_row (read_oldest_row),
    .overlap_grant   (|(req_grant & req_overwrite)),
    .drain_req       (drain_req),
    .drain_grant     (drain_grant),
    .aw_addr         (aw_addr),
    .aw_len          (aw_len),
    .aw_pend_valid   (aw_pend_valid),
    .aw_pend_row     (aw_pend_row),
    .aw_pend_rows    (aw_pend_rows),
    .w_push          (w_push),
    .w_row           (w_row),
    .w_last          (w_last),
    .w_pop           (w_pop),
    .b_done          (b_done),
    .aw_end_row      (aw_end_row),
    .ack_row         (ack_row),
    .drain_idle      (drain_idle)
  );

  amf_axi_port u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .drain_grant     (drain_grant),
    .aw_addr         (aw_addr),
    .aw_len          (aw_len),
    .req_grant       (req_grant),
    .req_addr        (req_addr),
    .req_rows        (req_rows),
    .aw_free         (aw_free),
    .ar_free         (ar_free),
    .w_push          (w_push),
    .w_row           (w_row),
    .w_last          (w_last),
    .w_pop           (w_pop),
    .b_done          (b_done),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .status_clear    (status_clear),
    .axi_error       (axi_error),
    .port_idle       (port_idle)
  );

  amf_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill            (fill),
    .watermark       (watermark),
    .drain_req       (drain_req),
    .aw_free         (aw_free),
    .ar_free         (ar_free),
    .req_valid       (req_valid),
    .req_backlog     (req_backlog),
    .req_wait_drain  (req_wait_drain),
    .req_overwrite   (req_overwrite),
    .drain_grant     (drain_grant),
    .req_grant       (req_grant),
    .req_clear       (req_clear)
  );

  // Run settings, changed by the sequence below
  int          acquisition = 0;
  int          timeout = FLUSH_TIMEOUT;
  logic [31:0] base = FIRST_BASE;
  logic [31:0] cfg_base = FIRST_BASE;
  int          target_rows = 0;
  int          row_rate = 55;
  int          aw_rate = 70;
  int          w_rate = 75;
  int          ar_rate = 70;
  bit          readers_on = 1'b0;
  bit          chase = 1'b0;
  int          bad_burst = -1;
  int          bad_read = -1;

  assign ring_base = cfg_base[31:9];
  assign ring_rows = 20'(RING_SIZE / 16);
  assign flush_timeout = 16'(timeout);
  assign watermark = 9'(WATERMARK);
  assign fill = 10'(wr_row - rd_row);

  // Acquisition side: complete rows into the FIFO while it has room
  logic [255:0] fifo_mem [512];
  int           full_cycles = 0;
  int           last_row_cycle = 0;

  always @(posedge clk) begin
    if (acq_start) begin
      wr_row <= '0;
    end else if (!acq_stopped && int'(wr_row) < target_rows && $urandom_range(99) < row_rate) begin
      if (wr_row - rd_row < 32'd512) begin
        fifo_mem[wr_row[8:0]] <= row_data(wr_row, acquisition);
        wr_row <= wr_row + 32'd1;
        last_row_cycle <= cycle;
      end else begin
        full_cycles <= full_cycles + 1;
      end
    end
  end

  // FIFO read port: address at the rising edge, data after the falling edge
  logic [7:0]      port_read;
  logic [7:0][8:0] port_addr;
  logic [31:0]     next_read = '0;

  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      port_read[lane] <= fifo_rd_en[lane];
      port_addr[lane] <= fifo_rd_addr[9*lane +: 9];
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (port_read[lane]) begin
        fifo_rd_data[32*lane +: 32] <= fifo_mem[port_addr[lane]][32*lane +: 32];
      end else begin
        fifo_rd_data[32*lane +: 32] <= $urandom;
      end
    end
  end

  // Check each FIFO read: all lanes at one complete row, in order
  always @(posedge clk) begin
    if (rst_n) begin
      if (rd_row != next_read) begin
        fail($sformatf("rd_row %0d, rows read %0d", rd_row, next_read));
      end
      if (acq_start) begin
        next_read <= '0;
      end else if (fifo_rd_en != '0) begin
        if (fifo_rd_en != 8'hFF) begin
          fail($sformatf("read enables %b", fifo_rd_en));
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (fifo_rd_addr[9*lane +: 9] != next_read[8:0]) begin
            fail($sformatf("lane %0d reads slot %0d, row %0d expected", lane, fifo_rd_addr[9*lane +: 9], next_read));
          end
        end
        if (next_read >= wr_row) begin
          fail($sformatf("row %0d read before it is complete", next_read));
        end
        next_read <= next_read + 32'd1;
      end
    end
  end

  // DDR model
  logic [255:0] ddr [int unsigned];

  function automatic logic [31:0] slot_addr(input logic [31:0] ring, input int row);
    return ring + 32'((row % RING_SIZE) * 32);
  endfunction

  // Write bursts: AW and W accepted with random stalls, written at once
  typedef struct {
    logic [31:0] addr;
    int          beats;
  } burst_t;

  burst_t       aw_queue [$];
  logic [255:0] w_queue [$];
  bit           wlast_queue [$];
  int           aw_next_row = 0;
  int           w_next_row = 0;
  int           w_beat = 0;
  int           flush_bursts = 0;
  int           bursts = 0;
  int           written = 0;

  typedef struct {
    int  due;
    int  rows;
    bit  error;
  } response_t;

  response_t    b_queue [$];
  int           b_rows = 0;
  int           acked_rows = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else begin
      m_axi_awready <= $urandom_range(99) < aw_rate;
      m_axi_wready <= $urandom_range(99) < w_rate;

      if (acq_start) begin
        aw_next_row = 0;
        w_next_row = 0;
        acked_rows = 0;
      end

      // Accept an AW
      if (m_axi_awvalid && m_axi_awready) begin
        burst_t burst;
        int beats;
        beats = int'(m_axi_awlen) + 1;
        if (m_axi_awaddr != slot_addr(base, aw_next_row)) begin
          fail($sformatf("AW at %h, row %0d belongs at %h", m_axi_awaddr, aw_next_row, slot_addr(base, aw_next_row)));
        end
        if (m_axi_awaddr[8:0] + beats * 32 > 512) begin
          fail($sformatf("AW at %h of %0d beats crosses 512 bytes", m_axi_awaddr, beats));
        end
        if (aw_next_row + beats > int'(wr_row)) begin
          fail($sformatf("AW for rows %0d to %0d, only %0d complete", aw_next_row, aw_next_row + beats - 1, wr_row));
        end
        // A burst that ends inside its group waits for the timeout or the stop
        if ((aw_next_row + beats) % 16 != 0) begin
          flush_bursts++;
          if (!acq_stopped && cycle - last_row_cycle < timeout) begin
            fail($sformatf("shorter burst %0d cycles after the last row", cycle - last_row_cycle));
          end
        end
        bursts++;
        aw_next_row += beats;
        burst.addr = m_axi_awaddr;
        burst.beats = beats;
        aw_queue.push_back(burst);
      end

      // Accept a W beat and check its row
      if (m_axi_wvalid && m_axi_wready) begin
        if (m_axi_wdata != row_data(w_next_row, acquisition)) begin
          fail($sformatf("W beat holds row %0d, row %0d expected", m_axi_wdata[31:0], w_next_row));
        end
        w_next_row++;
        w_queue.push_back(m_axi_wdata);
        wlast_queue.push_back(m_axi_wlast);
      end

      // Write every beat whose AW is in
      while (aw_queue.size() != 0 && w_queue.size() != 0) begin
        logic [255:0] data;
        bit last;
        data = w_queue.pop_front();
        last = wlast_queue.pop_front();
        ddr[(aw_queue[0].addr >> 5) + w_beat] = data;
        if (last != (w_beat == aw_queue[0].beats - 1)) begin
          fail($sformatf("WLAST %0d on beat %0d of %0d", last, w_beat, aw_queue[0].beats));
        end
        w_beat++;
        if (w_beat == aw_queue[0].beats) begin
          response_t response;
          response.due = cycle + $urandom_range(30, 2);
          response.rows = aw_queue[0].beats;
          response.error = written == bad_burst;
          written++;
          b_queue.push_back(response);
          void'(aw_queue.pop_front());
          w_beat = 0;
        end
      end

      // Return B responses in order
      if (m_axi_bvalid && m_axi_bready) begin
        m_axi_bvalid <= 1'b0;
        acked_rows += b_rows;
      end
      if ((!m_axi_bvalid || m_axi_bready) && b_queue.size() != 0 && b_queue[0].due <= cycle) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bresp <= b_queue[0].error ? 2'b10 : 2'b00;
        b_rows = b_queue[0].rows;
        void'(b_queue.pop_front());
      end
    end
  end

  // Acknowledged rows never run ahead of the B responses
  always @(posedge clk) begin
    if (rst_n && !acq_start && int'(ack_row) > acked_rows) begin
      fail($sformatf("ack_row %0d, only %0d rows acknowledged", ack_row, acked_rows));
    end
  end

  // Read bursts: AR accepted with random stalls, data read at each beat
  typedef struct {
    logic [31:0] addr;
    int          beats;
    int          due;
  } read_job_t;

  read_job_t jobs_meas [$];
  read_job_t jobs_host [$];
  read_job_t jobs_disp [$];
  int        r_beat [3] = '{0, 0, 0};
  int        reads_done = 0;

  function automatic bit job_ready(input int reader);
    case (reader)
      0: return jobs_meas.size() != 0 && jobs_meas[0].due <= cycle;
      1: return jobs_host.size() != 0 && jobs_host[0].due <= cycle;
      default: return jobs_disp.size() != 0 && jobs_disp[0].due <= cycle;
    endcase
  endfunction

  function automatic read_job_t job_head(input int reader);
    case (reader)
      0: return jobs_meas[0];
      1: return jobs_host[0];
      default: return jobs_disp[0];
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
    end else begin
      m_axi_arready <= $urandom_range(99) < ar_rate;

      // Accept an AR
      if (m_axi_arvalid && m_axi_arready) begin
        read_job_t job;
        job.addr = m_axi_araddr;
        job.beats = int'(m_axi_arlen) + 1;
        job.due = cycle + $urandom_range(40, 4);
        if (m_axi_araddr[11:0] + job.beats * 32 > 4096) begin
          fail($sformatf("AR at %h of %0d beats crosses 4 KB", m_axi_araddr, job.beats));
        end
        case (m_axi_arid)
          2'd1: jobs_meas.push_back(job);
          2'd2: jobs_host.push_back(job);
          2'd3: jobs_disp.push_back(job);
          default: fail("AR with ID 0");
        endcase
      end

      // Send R beats, bursts of different readers interleaved at random
      if (!m_axi_rvalid || m_axi_rready) begin
        int first;
        int pick;
        m_axi_rvalid <= 1'b0;
        first = $urandom_range(2);
        pick = -1;
        for (int step = 0; step < 3; step++) begin
          if (pick < 0 && job_ready((first + step) % 3)) begin
            pick = (first + step) % 3;
          end
        end
        if (pick >= 0) begin
          read_job_t job;
          job = job_head(pick);
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= 2'(pick + 1);
          m_axi_rdata <= ddr.exists((job.addr >> 5) + r_beat[pick]) ? ddr[(job.addr >> 5) + r_beat[pick]] : '1;
          m_axi_rlast <= r_beat[pick] == job.beats - 1;
          m_axi_rresp <= reads_done == bad_read ? 2'b10 : 2'b00;
          r_beat[pick]++;
          if (r_beat[pick] == job.beats) begin
            r_beat[pick] = 0;
            reads_done++;
            case (pick)
              0: void'(jobs_meas.pop_front());
              1: void'(jobs_host.pop_front());
              default: void'(jobs_disp.pop_front());
            endcase
          end
        end
      end
    end
  end

  // Readers: registered requests like the segment readers and decimator
  for (genvar reader = 0; reader < 3; reader++) begin : g_reader
    logic        valid_q = 1'b0;
    logic [3:0]  rows_q = '0;
    logic [31:0] addr_q = '0;
    logic [23:0] backlog_q = '0;
    logic        overwrite_q = 1'b0;
    logic        wait_q = 1'b0;
    logic        busy_q = 1'b0;
    logic [31:0] oldest_q = '0;
    int          cursor = 0;
    int          window_end = 0;
    int          limit = 8;
    int          beats_out = 0;
    int          request_row = 0;
    int          expect_rows [$];
    int          read_rows [$];
    int          read_left [$];
    logic [31:0] ar_expect [$];
    int          grants = 0;
    int          clears = 0;
    int          beats = 0;
    int          linger = 0;

    assign req_valid[reader] = valid_q;
    assign req_rows[reader] = rows_q;
    assign req_addr[reader] = addr_q;
    assign req_backlog[reader] = backlog_q;
    assign req_overwrite[reader] = overwrite_q;
    assign req_wait_drain[reader] = wait_q;
    assign read_busy[reader] = busy_q;
    assign read_oldest_row[reader] = oldest_q;

    // Pick a window: meas trails the drain, host falls a lap back and is cut,
    // disp jumps anywhere in the ring. While chasing, host and disp read just
    // above the rows that the next AW overwrites.
    function automatic void new_window();
      int low;
      int start;
      low = int'(aw_end_row) > RING_SIZE ? int'(aw_end_row) - RING_SIZE : 0;
      if (chase && reader != 0) begin
        start = low + $urandom_range(20);
        window_end = start + $urandom_range(24, 2);
      end else begin
        case (reader)
          0: start = cursor > low ? cursor : low;
          1: start = cursor >= low ? cursor + $urandom_range(4) : low + $urandom_range(6);
          default: start = low + $urandom_range(int'(ack_row) > low ? int'(ack_row) - low : 0);
        endcase
        window_end = start + $urandom_range(64, 6);
      end
      cursor = start;
      limit = $urandom_range(8, 1);
    endfunction

    always @(posedge clk) begin
      if (!rst_n || acq_start) begin
        valid_q <= 1'b0;
        overwrite_q <= 1'b0;
        wait_q <= 1'b0;
        busy_q <= 1'b0;
        linger = 0;
        cursor = 0;
        window_end = 0;
        beats_out = 0;
        expect_rows.delete();
        read_rows.delete();
        read_left.delete();
        ar_expect.delete();
      end else begin
        // Check each returned beat against the row it asked for
        if (ret_valid[reader]) begin
          int row;
          if (expect_rows.size() == 0) begin
            fail($sformatf("reader %0d got a beat it did not ask for", reader));
          end
          row = expect_rows.pop_front();
          if (ret_data != row_data(row, acquisition)) begin
            fail($sformatf("reader %0d got row %0d, row %0d expected", reader, ret_data[31:0], row));
          end
          beats++;
          beats_out--;
          read_left[0]--;
          if (read_left[0] == 0) begin
            void'(read_left.pop_front());
            void'(read_rows.pop_front());
          end
        end

        // Check the AR of each grant
        if (m_axi_arvalid && m_axi_arready && int'(m_axi_arid) == reader + 1) begin
          if (ar_expect.size() == 0 || ar_expect[0] != {m_axi_araddr[31:5], m_axi_arlen[4:0]}) begin
            fail($sformatf("reader %0d AR at %h length %0d not granted", reader, m_axi_araddr, m_axi_arlen));
          end
          void'(ar_expect.pop_front());
        end

        // A request may stay up for two cycles after its grant or clear
        if (req_grant[reader]) begin
          if (!valid_q || linger != 0) begin
            fail($sformatf("reader %0d granted without a request", reader));
          end
          if (int'(aw_end_row) - request_row > RING_SIZE) begin
            fail($sformatf("reader %0d granted row %0d after its slot was overwritten", reader, request_row));
          end
          for (int row = 0; row < int'(rows_q); row++) begin
            expect_rows.push_back(request_row + row);
          end
          read_rows.push_back(request_row);
          read_left.push_back(int'(rows_q));
          ar_expect.push_back({addr_q[31:5], 5'(rows_q - 4'd1)});
          beats_out += int'(rows_q);
          cursor = request_row + int'(rows_q);
          grants++;
          linger = $urandom_range(3) == 0 ? $urandom_range(2, 1) : 0;
          valid_q <= linger != 0;
        end else if (req_clear[reader]) begin
          if (linger == 0) begin
            clears++;
            linger = $urandom_range(3) == 0 ? $urandom_range(2, 1) : 0;
          end else begin
            linger--;
          end
          valid_q <= linger != 0;
        end else if (linger != 0) begin
          linger--;
          valid_q <= linger != 0;
        end else if (valid_q && chase && $urandom_range(2) == 0) begin
          // Withdraw the request now and then, to form new ones in every cycle
          valid_q <= 1'b0;
        end else if (valid_q) begin
          overwrite_q <= aw_pend_valid && request_row + RING_SIZE < int'(aw_pend_row) + int'(aw_pend_rows);
        end else if (readers_on) begin
          int low;
          int rows;
          low = int'(aw_end_row) > RING_SIZE ? int'(aw_end_row) - RING_SIZE : 0;
          if (cursor >= window_end || cursor < low) begin
            new_window();
          end
          rows = limit;
          if (int'(ack_row) - cursor < rows) begin
            rows = int'(ack_row) - cursor;
          end
          if (8 - beats_out < rows) begin
            rows = 8 - beats_out;
          end
          if (window_end - cursor < rows) begin
            rows = window_end - cursor;
          end
          if (RING_SIZE - cursor % RING_SIZE < rows) begin
            rows = RING_SIZE - cursor % RING_SIZE;
          end
          if ((4096 - int'(slot_addr(base, cursor) % 4096)) / 32 < rows) begin
            rows = (4096 - int'(slot_addr(base, cursor) % 4096)) / 32;
          end
          // Keep the oldest outstanding row the lowest: a window that starts
          // below an outstanding read waits for it
          if (read_rows.size() != 0 && cursor < read_rows[$]) begin
            rows = 0;
          end
          if (rows > 0) begin
            valid_q <= 1'b1;
            rows_q <= 4'(rows);
            addr_q <= slot_addr(base, cursor);
            backlog_q <= 24'(window_end - cursor);
            overwrite_q <= aw_pend_valid && cursor + RING_SIZE < int'(aw_pend_row) + int'(aw_pend_rows);
            request_row = cursor;
            if (trace) begin
              $display("%0d reader %0d asks for row %0d, %0d rows, outstanding %p", cycle, reader, cursor, rows, read_rows);
            end
          end
        end

        // Registered waiting, busy and oldest outstanding row
        wait_q <= readers_on && cursor < window_end && cursor >= int'(ack_row) && cursor < int'(wr_row);
        busy_q <= read_rows.size() != 0;
        oldest_q <= read_rows.size() != 0 ? read_rows[0] : '0;
      end
    end
  end

  // Grants and clears, with +trace
  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (drain_grant) begin
        $display("%0d drain grant, rows %0d to %0d, outstanding reads %b from rows %0d %0d %0d", cycle, aw_pend_row, aw_pend_row + aw_pend_rows - 1, read_busy, read_oldest_row[0], read_oldest_row[1], read_oldest_row[2]);
      end
      for (int reader = 0; reader < 3; reader++) begin
        if (req_grant[reader]) begin
          $display("%0d reader %0d grant at %h, %0d rows, overwrite %b", cycle, reader, req_addr[reader], req_rows[reader], req_overwrite[reader]);
        end
        if (req_clear[reader]) begin
          $display("%0d reader %0d clear", cycle, reader);
        end
      end
    end
  end

  // Arbiter checks
  int drain_grants = 0;
  int grants_above = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones({drain_grant, req_grant}) > 1) begin
        fail($sformatf("two grants in one cycle: drain %b, readers %b", drain_grant, req_grant));
      end
      if (fill > 10'(WATERMARK) && req_grant != '0) begin
        fail($sformatf("reader granted at fill %0d", fill));
      end
      if (drain_grant) begin
        drain_grants++;
        if (fill > 10'(WATERMARK)) begin
          grants_above++;
        end
      end
    end
  end

  // Wait until every complete row is acknowledged
  task automatic wait_drained(input string what, input int limit);
    int waited;
    waited = 0;
    while (ack_row != wr_row) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no %s after %0d cycles: wr_row %0d, ack_row %0d", what, limit, wr_row, ack_row));
      end
    end
  endtask

  // Wait until nothing is in flight
  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!(drain_idle && port_idle && read_busy == '0 && ret_valid == '0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles", limit));
      end
    end
  endtask

  // Start an acquisition
  task automatic start_acquisition(input logic [31:0] ring);
    @(posedge clk);
    base <= ring;
    cfg_base <= ring;
    acquisition <= acquisition + 1;
    acq_start <= 1'b1;
    status_clear <= 1'b1;
    acq_stopped <= 1'b0;
    @(posedge clk);
    acq_start <= 1'b0;
    status_clear <= 1'b0;
  endtask

  // Stream rows up to a count
  task automatic stream_to(input int rows);
    target_rows = rows;
    while (int'(wr_row) < rows) begin
      @(posedge clk);
    end
  endtask

  // Check the ring in DDR against the last rows written
  task automatic check_ring(input logic [31:0] ring);
    int first;
    first = int'(wr_row) > RING_SIZE ? int'(wr_row) - RING_SIZE : 0;
    for (int row = first; row < int'(wr_row); row++) begin
      logic [31:0] addr;
      addr = slot_addr(ring, row);
      if (!ddr.exists(addr >> 5) || ddr[addr >> 5] != row_data(row, acquisition)) begin
        fail($sformatf("row %0d missing at %h", row, addr));
      end
    end
    $display("ring at %h holds rows %0d to %0d", ring, first, int'(wr_row) - 1);
  endtask

  // Stop: the partial group is flushed and everything drains
  task automatic stop_and_drain();
    stream_to(int'(wr_row) + 16 - (int'(wr_row) + 7) % 16);
    @(posedge clk);
    acq_stopped <= 1'b1;
    wait_drained("flush at the stop", 400);
    readers_on = 1'b0;
    wait_idle(400);
    if (ack_row != wr_row || aw_end_row != wr_row) begin
      fail($sformatf("stopped at row %0d with ack_row %0d", wr_row, ack_row));
    end
  endtask

  // Sequence
  initial begin
    int short_before;

    $display("reset");
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    @(negedge clk);
    if (m_axi_bready !== 1'b1 || m_axi_rready !== 1'b1) begin
      fail("BREADY and RREADY not held at 1 after reset");
    end

    $display("first acquisition: %0d rows, ring %0d rows at %h", FIRST_ROWS, RING_SIZE, FIRST_BASE);
    start_acquisition(FIRST_BASE);
    readers_on = 1'b1;
    bad_burst = 20;
    stream_to(FIRST_ROWS / 2);
    if (!axi_error) begin
      fail("BRESP SLVERR did not set axi_error");
    end
    @(posedge clk);
    status_clear <= 1'b1;
    @(posedge clk);
    status_clear <= 1'b0;
    @(negedge clk);
    if (axi_error) begin
      fail("status_clear left axi_error set");
    end
    $display("axi_error set by a write error and cleared");

    // Flush after the timeout: stop the rows inside a group
    stream_to(int'(wr_row) + 16 - (int'(wr_row) + 11) % 16);
    short_before = flush_bursts;
    wait_drained("flush after the timeout", 2000);
    if (flush_bursts == short_before) begin
      fail("the timeout wrote no shorter burst");
    end
    $display("timeout flushed rows up to %0d", wr_row);

    // Fast rows with a slow port, so that the drain wins above the watermark
    row_rate = 50;
    w_rate = 60;
    aw_rate = 40;
    stream_to(FIRST_ROWS);
    w_rate = 75;
    aw_rate = 70;
    stop_and_drain();
    check_ring(FIRST_BASE);
    $display("first acquisition: %0d bursts (%0d flushed), %0d drain grants (%0d above the watermark)", bursts, flush_bursts, drain_grants, grants_above);
    $display("reader grants %0d %0d %0d, cleared %0d %0d %0d, beats %0d %0d %0d", g_reader[0].grants, g_reader[1].grants, g_reader[2].grants, g_reader[0].clears, g_reader[1].clears, g_reader[2].clears, g_reader[0].beats, g_reader[1].beats, g_reader[2].beats);

    // Second acquisition: new ring, latched at the start, and a timeout long
    // enough that only the stop can flush
    $display("second acquisition: %0d rows at %h", SECOND_ROWS, SECOND_BASE);
    timeout = LONG_TIMEOUT;
    start_acquisition(SECOND_BASE);
    cfg_base <= 32'h7777_0000;
    readers_on = 1'b1;
    bad_read = reads_done + 30;
    row_rate = 60;
    chase = 1'b1;
    stream_to(SECOND_ROWS);
    chase = 1'b0;
    if (!axi_error) begin
      fail("RRESP SLVERR did not set axi_error");
    end
    stop_and_drain();
    check_ring(SECOND_BASE);
    if (g_reader[0].grants == 0 || g_reader[1].grants == 0 || g_reader[2].grants == 0) begin
      fail("a reader was never granted");
    end
    if (g_reader[1].clears == 0) begin
      fail("no request was cleared by an overwriting AW");
    end
    $display("totals: %0d bursts (%0d flushed), %0d drain grants (%0d above the watermark), %0d FIFO full cycles", bursts, flush_bursts, drain_grants, grants_above, full_cycles);
    $display("reader grants %0d %0d %0d, cleared %0d %0d %0d, beats %0d %0d %0d", g_reader[0].grants, g_reader[1].grants, g_reader[2].grants, g_reader[0].clears, g_reader[1].clears, g_reader[2].clears, g_reader[0].beats, g_reader[1].beats, g_reader[2].beats);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    fail("watchdog");
  end

endmodule
