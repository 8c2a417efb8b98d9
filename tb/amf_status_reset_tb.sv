// Status reads across a core reset
module amf_status_reset_tb;

  localparam int TRIALS = 128;
  localparam real OFFSET_START_NS = 0.45;
  localparam real OFFSET_STEP_NS = 3.3;
  localparam int RESET_READS = 5;

  localparam int NODE_ADDRESS = 1;
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_WATERMARK = 'h04;
  localparam int REG_RING_BASE = 'h05;
  localparam int REG_RING_ROWS = 'h06;
  localparam int REG_READ_MASK = 'h09;
  localparam int REG_FLUSH_TIMEOUT = 'h0B;
  localparam int REG_STATUS = 'h10;
  localparam int REG_WRITE_ROW = 'h11;
  localparam int REG_ACK_ROW = 'h12;
  localparam bit [31:0] ID_VALUE = 32'h414D_4601;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial forever #6.0 clk = ~clk;

  initial begin
    #3.7;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [7:0] acq_valid = '0;
  logic [255:0] acq_data = '0;
  logic [15:0] acq_mark = '0;

  logic [1:0] m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [1:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [1:0] m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [1:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  logic [255:0] meas_tdata;
  logic [31:0] meas_tkeep;
  logic meas_tlast;
  logic [31:0] meas_tuser;
  logic meas_tvalid;
  logic meas_tready = 1'b1;

  logic [255:0] host_tdata;
  logic [31:0] host_tkeep;
  logic host_tlast;
  logic [31:0] host_tuser;
  logic host_tvalid;
  logic host_tready = 1'b1;

  logic [255:0] disp_tdata;
  logic [31:0] disp_tkeep;
  logic disp_tlast;
  logic [31:0] disp_tuser;
  logic disp_tvalid;
  logic disp_tready = 1'b1;

  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  amf dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .acq_valid(acq_valid),
    .acq_data(acq_data),
    .acq_mark(acq_mark),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .meas_tdata(meas_tdata),
    .meas_tkeep(meas_tkeep),
    .meas_tlast(meas_tlast),
    .meas_tuser(meas_tuser),
    .meas_tvalid(meas_tvalid),
    .meas_tready(meas_tready),
    .host_tdata(host_tdata),
    .host_tkeep(host_tkeep),
    .host_tlast(host_tlast),
    .host_tuser(host_tuser),
    .host_tvalid(host_tvalid),
    .host_tready(host_tready),
    .disp_tdata(disp_tdata),
    .disp_tkeep(disp_tkeep),
    .disp_tlast(disp_tlast),
    .disp_tuser(disp_tuser),
    .disp_tvalid(disp_tvalid),
    .disp_tready(disp_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // DDR write responder
  int aw_taken;
  int bursts_written;
  int beats_written;
  int b_sent;

  assign m_axi_awready = rst_n;
  assign m_axi_wready = rst_n;
  assign m_axi_bvalid = rst_n && b_sent < aw_taken && b_sent < bursts_written;
  assign m_axi_bresp = 2'b00;
  assign m_axi_bid = 2'b00;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_taken <= 0;
      bursts_written <= 0;
      beats_written <= 0;
      b_sent <= 0;
    end else begin
      if (m_axi_awvalid === 1'b1) aw_taken <= aw_taken + 1;
      if (m_axi_wvalid === 1'b1) beats_written <= beats_written + 1;
      if (m_axi_wvalid === 1'b1 && m_axi_wlast === 1'b1) bursts_written <= bursts_written + 1;
      if (m_axi_bvalid && m_axi_bready === 1'b1) b_sent <= b_sent + 1;
    end
  end

  // Tie off the read channel, since every READ_MASK is 0
  assign m_axi_arready = rst_n;
  assign m_axi_rvalid = 1'b0;
  assign m_axi_rid = 2'b00;
  assign m_axi_rdata = '0;
  assign m_axi_rresp = 2'b00;
  assign m_axi_rlast = 1'b0;

  // Ring output frames
  byte unsigned out_bytes[$];
  logic [47:0] out_frames[$];
  int out_lengths[$];
  int frames_sent = 0;
  int frames_closed = 0;
  logic [47:0] frame_bits;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      out_bytes.push_back(ring_out_data);
    end else if (out_bytes.size() > 0) begin
      frame_bits = '0;
      foreach (out_bytes[i]) if (i < 6) frame_bits[8*i +: 8] = out_bytes[i];
      out_frames.push_back(frame_bits);
      out_lengths.push_back(out_bytes.size());
      out_bytes.delete();
      frames_closed = frames_closed + 1;
    end
  end

  // Results
  int errors = 0;
  int trials_in_state[4];
  int failures_in_state[4];
  string failed_trials = "";

  function automatic void error_note(string text);
    errors++;
    $display("ERROR at %0t ps: %s", $time, text);
  endfunction

  // Ring access
  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Send one frame followed by one idle cycle
  task automatic send_frame(bit read, int address, bit [31:0] data);
    byte unsigned bytes[6];
    bytes[0] = {read, 1'b0, 6'(NODE_ADDRESS)};
    bytes[1] = 8'(address);
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    frames_sent++;
  endtask

  task automatic wait_frames(int count);
    int waited = 0;
    while (frames_closed < count && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    #1;
    if (frames_closed < count) error_note($sformatf("frame %0d did not come back on the ring", count - 1));
  endtask

  // Take the value of a returned read frame, or all ones if it is not a complete answer
  function automatic bit [31:0] read_result(int number, int address);
    logic [47:0] frame;
    if (number >= out_frames.size()) return 32'hFFFF_FFFF;
    frame = out_frames[number];
    if (out_lengths[number] != 6 || frame[7:0] !== 8'hC0 + 8'(NODE_ADDRESS) || frame[15:8] !== 8'(address)) begin
      error_note($sformatf("read of 0x%02h came back as %0d bytes 0x%012h", address, out_lengths[number], frame));
      return 32'hFFFF_FFFF;
    end
    return frame[47:16];
  endfunction

  task automatic reg_write(int address, bit [31:0] data);
    int number = frames_sent;
    send_frame(1'b0, address, data);
    wait_frames(number + 1);
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    int number = frames_sent;
    send_frame(1'b1, address, 32'hEEEE_EEEE);
    wait_frames(number + 1);
    data = read_result(number, address);
  endtask

  // Acquisition
  task automatic feed_rows(int rows);
    for (int row = 0; row < rows; row++) begin
      @(negedge clk);
      acq_valid = '1;
      for (int lane = 0; lane < 8; lane++) acq_data[32*lane +: 32] = $urandom;
      @(negedge clk);
      acq_valid = '0;
    end
  endtask

  // Wait until STATUS shows neither RUNNING nor STOPPING
  task automatic wait_stopped(int trial);
    bit [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[0] == 1'b0 && status[5] == 1'b0) return;
    end
    error_note($sformatf("trial %0d: STATUS stays 0x%08h after RUN 0", trial, status));
  endtask

  // Read WRITE_ROW and ACK_ROW until both agree twice in a row
  task automatic wait_idle(int trial, output bit [31:0] snapshot);
    bit [31:0] write_row;
    bit [31:0] ack_row;
    bit [31:0] previous_write_row = '1;
    bit [31:0] previous_ack_row = '0;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_WRITE_ROW, write_row);
      reg_read(REG_ACK_ROW, ack_row);
      if (write_row == ack_row && write_row == previous_write_row && ack_row == previous_ack_row) begin
        snapshot = write_row;
        return;
      end
      previous_write_row = write_row;
      previous_ack_row = ack_row;
    end
    error_note($sformatf("trial %0d: WRITE_ROW %0d and ACK_ROW %0d do not settle", trial, write_row, ack_row));
    snapshot = write_row;
  endtask

  // Trials
  task automatic run_trial(int trial);
    int rows = 20 + (37 * trial) % 280;
    real offset_ns = OFFSET_START_NS + OFFSET_STEP_NS * trial;
    bit [31:0] snapshot;
    bit [31:0] returned[RESET_READS];
    int addresses[RESET_READS];
    int first_frame;
    int state;
    bit toggle_now;
    bit ack_now;
    bit failed = 1'b0;
    string verdict = "ok";
    string reads_text = "";

    // Program and start
    reg_write(REG_RING_BASE, 32'(trial % 8) << 16);
    reg_write(REG_RING_ROWS, 512);
    reg_write(REG_WATERMARK, 64 + 16 * (trial % 4));
    reg_write(REG_FLUSH_TIMEOUT, 48);
    reg_write(REG_READ_MASK, 0);
    reg_write(REG_CONTROL, 1);
    ring_cycles(5);
    clk_cycles(10);

    // Acquire and stop
    feed_rows(rows);
    clk_cycles(16);
    reg_write(REG_CONTROL, 0);
    ring_cycles(30);
    wait_stopped(trial);
    wait_idle(trial, snapshot);
    if (snapshot != 32'(rows)) begin
      error_note($sformatf("trial %0d: %0d rows fed but the idle snapshot is %0d", trial, rows, snapshot));
    end
    if (beats_written != rows) begin
      error_note($sformatf("trial %0d: %0d rows fed but %0d beats written", trial, rows, beats_written));
    end

    // Assert the core reset at the trial's offset from a ring_clk edge
    @(posedge ring_clk);
    #(OFFSET_START_NS);
    repeat (trial) #(OFFSET_STEP_NS);
`ifdef STATUS_HANDSHAKE_PROBE
    toggle_now = dut.u_regs.status_toggle === 1'b1;
    ack_now = dut.u_ring_node.status_ack === 1'b1;
`endif
    state = 2 * toggle_now + ack_now;
    rst_n = 1'b0;

    // Read the status registers back to back while the core is in reset
    first_frame = frames_sent;
    for (int i = 0; i < RESET_READS; i++) begin
      addresses[i] = i % 2 == 0 ? REG_WRITE_ROW : REG_ACK_ROW;
      send_frame(1'b1, addresses[i], 32'hEEEE_EEEE);
    end
    ring_cycles(1);

    // Release the core reset off both clock edges
    #7.3;
    rst_n = 1'b1;
    wait_frames(first_frame + RESET_READS);

    // Compare every read with the snapshot
    for (int i = 0; i < RESET_READS; i++) begin
      returned[i] = read_result(first_frame + i, addresses[i]);
      if (returned[i] != snapshot) failed = 1'b1;
      reads_text = {reads_text, $sformatf(" %s %0d", addresses[i] == REG_WRITE_ROW ? "W" : "A", returned[i])};
    end
    trials_in_state[state]++;
    if (failed) begin
      verdict = "FAIL";
      failures_in_state[state]++;
      errors++;
      failed_trials = {failed_trials, $sformatf(" %0d", trial)};
    end
`ifdef STATUS_HANDSHAKE_PROBE
    $display("trial %3d  offset %6.2f ns  toggle/ack %0d/%0d  snapshot %3d  reads%s  %s", trial, offset_ns, toggle_now,
             ack_now, snapshot, reads_text, verdict);
`else
    $display("trial %3d  offset %6.2f ns  snapshot %3d  reads%s  %s", trial, offset_ns, snapshot, reads_text, verdict);
`endif

    // Let the core leave reset and take the control registers again
    ring_cycles(8);
    clk_cycles(20);
  endtask

  // Measure the status handshake period out of reset. The probes reach into
  // the block, so they are compiled only where its hierarchy is kept: the
  // mutant runs flatten it.
  realtime last_toggle_rise = 0;
  bit toggle_rise_seen = 1'b0;
  realtime handshake_period = 0;

`ifdef STATUS_HANDSHAKE_PROBE
  always @(posedge dut.u_regs.status_toggle) begin
    if (toggle_rise_seen && $realtime - last_toggle_rise > handshake_period) begin
      handshake_period = $realtime - last_toggle_rise;
    end
    last_toggle_rise = $realtime;
    toggle_rise_seen = rst_n;
  end

  always @(negedge rst_n) toggle_rise_seen = 1'b0;
`endif

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("ERROR: watchdog at %0t ps", $time);
    $display("BENCH FAIL");
    $error("status reset bench timed out");
    $finish;
  end

  initial begin
    bit [31:0] id;

    // Release both resets
    ring_cycles(20);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(10);
    reg_read(REG_ID, id);
    if (id != ID_VALUE) error_note($sformatf("ID reads 0x%08h", id));

    for (int trial = 0; trial < TRIALS; trial++) run_trial(trial);

`ifdef STATUS_HANDSHAKE_PROBE
    // Report each handshake state
    $display("toggle ack  trials  failed");
    for (int state = 0; state < 4; state++) begin
      $display("%6d %3d  %6d  %6d", state / 2, state % 2, trials_in_state[state], failures_in_state[state]);
      if (trials_in_state[state] == 0) begin
        error_note($sformatf("no trial asserted the reset in toggle/ack state %0d/%0d", state / 2, state % 2));
      end
    end

    // Check that the offsets span a whole handshake period
    $display("handshake period up to %0.1f ns, offsets span %0.1f ns", handshake_period,
             OFFSET_STEP_NS * (TRIALS - 1));
    if (OFFSET_STEP_NS * (TRIALS - 1) < handshake_period) error_note("the offsets do not span a handshake period");
`else
    $display("handshake states not probed, offsets span %0.1f ns", OFFSET_STEP_NS * (TRIALS - 1));
`endif
    if (failed_trials != "") $display("failed trials:%s", failed_trials);
    $display("%0d trials, %0d errors, simulated %0t ps", TRIALS, errors, $time);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("status reads during the core reset do not hold the last snapshot");
    end
    $finish;
  end

endmodule
