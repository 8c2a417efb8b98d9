// Acquisition memory top-level testbench
module amf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import amf_model_pkg::*;

  // Clocks and resets
  real period_ns = 12.0;
  real ring_period_ns = 40.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  // Acquisition pins
  logic [7:0] acq_valid = '0;
  logic [255:0] acq_data = '0;
  logic [15:0] acq_mark = '0;

  // AXI4 manager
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

  // Output streams, index 0 meas, 1 host, 2 disp
  logic [255:0] stream_tdata[3];
  logic [31:0] stream_tkeep[3];
  logic stream_tlast[3];
  logic [31:0] stream_tuser[3];
  logic stream_tvalid[3];
  logic stream_tready[3];

  // Register ring and scan
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic test_mode = 1'b0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;

  // Design under test
  amf dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'h0000),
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
    .meas_tdata(stream_tdata[MEAS]),
    .meas_tkeep(stream_tkeep[MEAS]),
    .meas_tlast(stream_tlast[MEAS]),
    .meas_tuser(stream_tuser[MEAS]),
    .meas_tvalid(stream_tvalid[MEAS]),
    .meas_tready(stream_tready[MEAS]),
    .host_tdata(stream_tdata[HOST]),
    .host_tkeep(stream_tkeep[HOST]),
    .host_tlast(stream_tlast[HOST]),
    .host_tuser(stream_tuser[HOST]),
    .host_tvalid(stream_tvalid[HOST]),
    .host_tready(stream_tready[HOST]),
    .disp_tdata(stream_tdata[DISP]),
    .disp_tkeep(stream_tkeep[DISP]),
    .disp_tlast(stream_tlast[DISP]),
    .disp_tuser(stream_tuser[DISP]),
    .disp_tvalid(stream_tvalid[DISP]),
    .disp_tready(stream_tready[DISP]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  amf_model model;
  amf_random rng;
  amf_random lane_rng;
  amf_random ddr_rng;
  amf_random sink_rng;
  longint cycle_limit = 400000;
  bit trace = 0;
  amf_config core_values = new();
  bit [31:0] last_status[7];

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    automatic int phase = 0;
    if (!$value$plusargs("seed=%d", phase)) phase = 0;
    #(1.0 + (phase % 37));
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (model != null) model.now = cycle;
  end

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Follow the core reset as the design sees it, two clk edges after rst_n rises, or at once in test mode
  int core_release_edges = 0;
  logic core_out_of_reset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_release_edges <= 0;
    else if (core_release_edges < 3) core_release_edges <= core_release_edges + 1;
  end

  assign core_out_of_reset = rst_n && core_release_edges >= (test_mode ? 1 : 3);

  function automatic void miss(string text);
    if (model != null) model.miss(text);
    else $display("MISS: %s", text);
  endfunction

  // ---------------------------------------------------------------------------
  // Lane driver

  int lane_skew[LANES] = '{default: 0};
  int lane_stop[LANES] = '{default: -1};
  bit generate_on = 0;
  int generate_mode = 0;
  int generate_percent = 50;
  int generate_left = -1;
  int schedule[8] = '{default: -1};
  bit [1:0] mark_at[int];
  int mark_period = 0;
  int mark_origin = 0;
  int other_mark_percent = 6;
  bit force_sample = 0;
  bit previous_word = 0;

  localparam int MODE_EVERY_SECOND = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_PAIRS = 2;
  localparam int MODE_EVERY_CYCLE = 3;

  always @(posedge clk) begin
    bit make;
    bit [7:0] valid;
    bit [255:0] data;
    bit [15:0] marks;
    if (model != null) begin
      make = 0;
      if (generate_on && generate_left != 0) begin
        case (generate_mode)
          MODE_EVERY_SECOND: make = !previous_word;
          MODE_RANDOM: make = lane_rng.chance(generate_percent);
          MODE_EVERY_CYCLE: make = 1;
          default: make = (cycle % 4) < 2;
        endcase
      end
      if (force_sample) begin
        make = 1;
        force_sample = 0;
      end
      previous_word = make;
      if (make) begin
        bit [15:0] new_marks;
        automatic int sample = model.sample_marks.size();
        for (int lane = 0; lane < LANES; lane++)
          for (int s = 0; s < 2; s++)
            new_marks[2 * lane + s] = lane_rng.chance(other_mark_percent);
        new_marks[2 * model.config_next.trigger_lane() +: 2] = 2'b00;
        if (mark_at.exists(sample)) new_marks[2 * model.config_next.trigger_lane() +: 2] = mark_at[sample];
        else if (mark_period > 0 && sample >= mark_origin && (sample - mark_origin) % mark_period == 0)
          new_marks[2 * model.config_next.trigger_lane() +: 2] = 2'(lane_rng.range(1, 3));
        schedule[cycle % 8] = model.new_sample(new_marks, cycle + 1);
        if (generate_left > 0) generate_left--;
      end else schedule[cycle % 8] = -1;
      valid = '0;
      data = {lane_rng.next(), lane_rng.next(), lane_rng.next(), lane_rng.next(),
              lane_rng.next(), lane_rng.next(), lane_rng.next(), lane_rng.next()};
      marks = 16'(lane_rng.next());
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int sample = schedule[(cycle - lane_skew[lane] + 64) % 8];
        if (cycle >= lane_skew[lane] && sample >= 0 && (lane_stop[lane] < 0 || sample < lane_stop[lane])) begin
          valid[lane] = 1;
          data[32 * lane +: 32] = model.driven_word(lane, sample, 2'(lane_rng.next()));
          marks[2 * lane +: 2] = model.sample_marks[sample][2 * lane +: 2];
          model.lane_driven(lane, sample);
        end
      end
      acq_valid <= valid;
      acq_data <= data;
      acq_mark <= marks;
    end
  end

  // ---------------------------------------------------------------------------
  // DDR controller model

  int aw_stall_percent = 10;
  int w_stall_percent = 5;
  int ar_stall_percent = 10;
  bit aw_hold = 0;
  bit w_hold = 0;
  bit ar_hold = 0;
  bit b_hold = 0;
  int read_latency_min = 4;
  int read_latency_max = 14;
  int b_delay_min = 2;
  int b_delay_max = 20;
  int read_share_percent = 50;
  bit bresp_error_once = 0;
  bit rresp_error_once = 0;

  typedef struct {
    bit [31:0] address;
    int length;
    int first_row;
    int epoch;
  } write_burst_t;

  typedef struct {
    int id;
    bit [31:0] address;
    int length;
    int sent;
    longint due;
  } read_burst_t;

  typedef struct {
    bit [31:0] address;
    int length;
    int epoch;
    longint due;
  } response_t;

  bit [255:0] memory[int];
  int slot_pending_write[int];
  int slot_pending_read[int];
  bit slot_written[int];
  int slot_epoch = -1;

  write_burst_t aw_queue[$];
  bit [256:0] w_queue[$];
  int w_beat_in_burst = 0;
  response_t b_queue[$];
  read_burst_t reads[$];
  int read_beats_outstanding[4] = '{default: 0};
  int read_beats_by_id[4] = '{default: 0};

  bit aw_presented = 0;
  bit ar_presented = 0;
  write_burst_t aw_current;
  bit [31:0] aw_hold_address;
  bit [7:0] aw_hold_length;
  bit [31:0] ar_hold_address;
  bit [7:0] ar_hold_length;
  bit [1:0] ar_hold_id;
  bit w_waiting = 0;
  bit [288:0] w_hold_payload;

  logic awready_q = 0;
  logic wready_q = 0;
  logic arready_q = 0;
  logic bvalid_q = 0;
  logic [1:0] bresp_q = 0;
  logic rvalid_q = 0;
  logic [255:0] rdata_q = '0;
  logic [1:0] rid_q = 0;
  logic [1:0] rresp_q = 0;
  logic rlast_q = 0;
  int r_burst_index = -1;

  // Controller outputs are held low while ARESETn is low
  assign m_axi_awready = rst_n & awready_q;
  assign m_axi_wready = rst_n & wready_q;
  assign m_axi_arready = rst_n & arready_q;
  assign m_axi_bvalid = rst_n & bvalid_q;
  assign m_axi_bresp = bresp_q;
  assign m_axi_bid = 2'b00;
  assign m_axi_rvalid = rst_n & rvalid_q;
  assign m_axi_rdata = rdata_q;
  assign m_axi_rid = rid_q;
  assign m_axi_rresp = rresp_q;
  assign m_axi_rlast = rlast_q;

  int ddr_write_beats = 0;
  int reads_to_page_end = 0;
  int reads_to_ring_end = 0;
  int ddr_read_beats = 0;
  int ddr_ar_count = 0;
  int ddr_aw_count = 0;

  // Read addresses in the order presented, with each reader's rows since the log was cleared
  int ar_order[$];
  int ar_first_slot[4] = '{default: -1};
  int ar_rows[4] = '{default: 0};

  function automatic int slot_of(bit [31:0] address);
    return int'(address >> 5);
  endfunction

  function automatic bit address_in_ring(bit [31:0] address, int rows);
    bit [31:0] base = model.config_now.ring_base();
    longint offset = longint'(address) - longint'(base);
    return offset >= 0 && offset + 32 * rows <= 32 * longint'(model.config_now.ring_rows());
  endfunction

  task automatic ddr_reset_state();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    reads.delete();
    slot_pending_write.delete();
    slot_pending_read.delete();
    read_beats_outstanding = '{default: 0};
    w_beat_in_burst = 0;
    aw_presented = 0;
    ar_presented = 0;
    w_waiting = 0;
    awready_q <= 0;
    wready_q <= 0;
    arready_q <= 0;
    bvalid_q <= 0;
    rvalid_q <= 0;
    rlast_q <= 0;
    r_burst_index = -1;
  endtask

  // Check an address phase when it is first presented
  function automatic void check_aw_first(bit [31:0] address, int length);
    int first;
    ddr_aw_count++;
    if (trace) $display("cycle %0d: AW at 0x%08h for %0d beats", cycle, address, length);
    model.check(m_axi_awburst == 2'b01 && m_axi_awsize == 3'd5 && m_axi_awid == 2'b00,
                $sformatf("AW burst %0d size %0d id %0d", m_axi_awburst, m_axi_awsize, m_axi_awid));
    model.check(length <= 16, $sformatf("AW of %0d beats", length));
    model.check(address[4:0] == 0 && (address & 32'hFFF) + 32 * length <= 32'h1000,
                $sformatf("AW at 0x%08h for %0d beats crosses a 4 KB page or is not row aligned", address, length));
    first = model.present_aw(address, length);
    if (model.epoch != slot_epoch) begin
      slot_written.delete();
      slot_epoch = model.epoch;
    end
    model.check(address_in_ring(address, length),
                $sformatf("AW at 0x%08h for %0d beats is outside the ring", address, length));
    for (int i = 0; i < length; i++) begin
      int slot = slot_of(address) + i;
      model.check(!slot_pending_read.exists(slot) || slot_pending_read[slot] == 0,
                  $sformatf("AW at 0x%08h overwrites slot 0x%08h while a read of it is outstanding", address,
                            32 * slot));
      slot_pending_write[slot] = slot_pending_write.exists(slot) ? slot_pending_write[slot] + 1 : 1;
    end
    aw_current.address = address;
    aw_current.length = length;
    aw_current.first_row = first;
    aw_current.epoch = model.epoch;
  endfunction

  function automatic void check_ar_first(int id, bit [31:0] address, int length);
    int reader = id - 1;
    ddr_ar_count++;
    if (trace) $display("cycle %0d: AR id %0d at 0x%08h for %0d beats", cycle, id, address, length);
    model.check(m_axi_arburst == 2'b01 && m_axi_arsize == 3'd5 && id >= 1 && id <= 3,
                $sformatf("AR burst %0d size %0d id %0d", m_axi_arburst, m_axi_arsize, id));
    model.check(length <= 8, $sformatf("AR of %0d beats", length));
    if (id >= 1 && id <= 3) begin
      int limit = core_values.burst_limit(reader);
      // Requests already registered may still carry the limit from before a write
      if (cycle - burst_limit_cycle < 64 && burst_limit_before.burst_limit(reader) > limit)
        limit = burst_limit_before.burst_limit(reader);
      model.check(length <= limit, $sformatf("AR id %0d of %0d beats, burst limit %0d", id, length, limit));
    end
    model.check(address[4:0] == 0 && (address & 32'hFFF) + 32 * length <= 32'h1000,
                $sformatf("AR at 0x%08h for %0d beats crosses a 4 KB page or is not row aligned", address, length));
    model.check(model.epoch_active && address_in_ring(address, length),
                $sformatf("AR at 0x%08h for %0d beats is outside the ring", address, length));
    model.check(read_beats_outstanding[id] + length <= 8,
                $sformatf("AR id %0d asks for %0d beats with %0d outstanding, more than its buffer", id, length,
                          read_beats_outstanding[id]));
    read_beats_outstanding[id] += length;
    ar_order.push_back(id);
    if (id >= 1 && id <= 3) begin
      if (ar_first_slot[id] < 0) ar_first_slot[id] = slot_of(address);
      ar_rows[id] += length;
    end
    if ((address & 32'hFFF) + 32 * length == 32'h1000) reads_to_page_end++;
    if (address + 32 * length == model.config_now.ring_base() + 32 * model.config_now.ring_rows()) reads_to_ring_end++;
    for (int i = 0; i < length; i++) begin
      int slot = slot_of(address) + i;
      model.check(slot_written.exists(slot) && (!slot_pending_write.exists(slot) || slot_pending_write[slot] == 0),
                  $sformatf("AR id %0d reads slot 0x%08h before its write's B response", id, 32 * slot));
      slot_pending_read[slot] = slot_pending_read.exists(slot) ? slot_pending_read[slot] + 1 : 1;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ddr_reset_state();
    end else if (model != null) begin
      bit aw_fire;
      bit w_fire;
      bit ar_fire;
      bit b_fire;
      bit r_fire;
      bit r_next;
      automatic longint now = cycle;

      if (core_out_of_reset) begin
        model.check(m_axi_bready === 1'b1 && m_axi_rready === 1'b1,
                    $sformatf("BREADY %b RREADY %b out of reset", m_axi_bready, m_axi_rready));
        model.check(!$isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid}), "AXI valid is unknown");
      end

      aw_fire = m_axi_awvalid === 1'b1 && awready_q;
      w_fire = m_axi_wvalid === 1'b1 && wready_q;
      ar_fire = m_axi_arvalid === 1'b1 && arready_q;
      b_fire = bvalid_q && m_axi_bready === 1'b1;
      r_fire = rvalid_q && m_axi_rready === 1'b1;

      // Check that address and data hold until taken
      if (aw_presented)
        model.check(m_axi_awvalid === 1'b1 && m_axi_awaddr == aw_hold_address && m_axi_awlen == aw_hold_length,
                    "AW changed or dropped before AWREADY");
      if (ar_presented)
        model.check(m_axi_arvalid === 1'b1 && m_axi_araddr == ar_hold_address && m_axi_arlen == ar_hold_length &&
                    m_axi_arid == ar_hold_id, "AR changed or dropped before ARREADY");
      if (w_waiting)
        model.check(m_axi_wvalid === 1'b1 && {m_axi_wdata, m_axi_wstrb, m_axi_wlast} == w_hold_payload,
                    "W changed or dropped before WREADY");

      // Take write addresses
      if (m_axi_awvalid === 1'b1 && !aw_presented) check_aw_first(m_axi_awaddr, int'(m_axi_awlen) + 1);
      if (aw_fire) begin
        aw_queue.push_back(aw_current);
        aw_presented = 0;
      end else if (m_axi_awvalid === 1'b1) begin
        aw_presented = 1;
        aw_hold_address = m_axi_awaddr;
        aw_hold_length = m_axi_awlen;
      end

      // Take write data
      if (w_fire) begin
        model.check(m_axi_wstrb == 32'hFFFF_FFFF, $sformatf("WSTRB 0x%08h", m_axi_wstrb));
        w_queue.push_back({m_axi_wlast, m_axi_wdata});
        w_waiting = 0;
        ddr_write_beats++;
      end else if (m_axi_wvalid === 1'b1) begin
        w_waiting = 1;
        w_hold_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
      end

      // Match data beats to their bursts
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        automatic write_burst_t burst = aw_queue[0];
        automatic bit [256:0] beat = w_queue.pop_front();
        automatic int slot = slot_of(burst.address) + w_beat_in_burst;
        automatic bit is_last = w_beat_in_burst == burst.length - 1;
        memory[slot] = beat[255:0];
        model.check(beat[256] == is_last, $sformatf("WLAST %0d on beat %0d of %0d", beat[256], w_beat_in_burst,
                                                    burst.length));
        if (burst.first_row >= 0) model.add_row(burst.first_row + w_beat_in_burst, burst.epoch, beat[255:0]);
        w_beat_in_burst++;
        if (is_last) begin
          response_t response;
          response.address = burst.address;
          response.length = burst.length;
          response.epoch = burst.epoch;
          response.due = now + ddr_rng.range(b_delay_min, b_delay_max);
          b_queue.push_back(response);
          void'(aw_queue.pop_front());
          w_beat_in_burst = 0;
        end
      end

      // Return write responses in order
      if (b_fire) begin
        automatic response_t response = b_queue.pop_front();
        model.burst_acknowledged(response.epoch, response.length);
        for (int i = 0; i < response.length; i++) begin
          automatic int slot = slot_of(response.address) + i;
          if (slot_pending_write.exists(slot) && slot_pending_write[slot] > 0) slot_pending_write[slot]--;
          if (response.epoch == slot_epoch) slot_written[slot] = 1;
        end
      end
      if (!bvalid_q || b_fire) begin
        if (b_queue.size() > 0 && b_queue[0].due <= now && !b_hold) begin
          bvalid_q <= 1;
          bresp_q <= 2'b00;
          if (bresp_error_once) begin
            bresp_q <= 2'b10;
            bresp_error_once = 0;
          end
        end else bvalid_q <= 0;
      end

      // Take read addresses
      if (m_axi_arvalid === 1'b1 && !ar_presented) check_ar_first(int'(m_axi_arid), m_axi_araddr, int'(m_axi_arlen) + 1);
      if (ar_fire) begin
        read_burst_t burst;
        burst.id = int'(m_axi_arid);
        burst.address = m_axi_araddr;
        burst.length = int'(m_axi_arlen) + 1;
        burst.sent = 0;
        burst.due = now + ddr_rng.range(read_latency_min, read_latency_max);
        reads.push_back(burst);
        ar_presented = 0;
      end else if (m_axi_arvalid === 1'b1) begin
        ar_presented = 1;
        ar_hold_address = m_axi_araddr;
        ar_hold_length = m_axi_arlen;
        ar_hold_id = m_axi_arid;
      end

      // Send read data, one beat a cycle shared with write data
      if (r_fire) begin
        automatic read_burst_t burst = reads[r_burst_index];
        automatic int slot = slot_of(burst.address) + burst.sent;
        burst.sent++;
        ddr_read_beats++;
        read_beats_by_id[burst.id]++;
        read_beats_outstanding[burst.id]--;
        if (slot_pending_read.exists(slot) && slot_pending_read[slot] > 0) slot_pending_read[slot]--;
        if (burst.sent == burst.length) reads.delete(r_burst_index);
        else reads[r_burst_index] = burst;
      end
      if (rvalid_q && !r_fire) r_next = 1;
      else begin
        int choices[$];
        bit seen_id[4];
        choices.delete();
        seen_id = '{default: 0};
        foreach (reads[i])
          if (!seen_id[reads[i].id]) begin
            seen_id[reads[i].id] = 1;
            if (reads[i].due <= now) choices.push_back(i);
          end
        r_next = choices.size() > 0 && (m_axi_wvalid !== 1'b1 || w_hold || ddr_rng.chance(read_share_percent));
        if (r_next) begin
          read_burst_t burst;
          int slot;
          r_burst_index = choices[ddr_rng.range(0, choices.size() - 1)];
          burst = reads[r_burst_index];
          slot = slot_of(burst.address) + burst.sent;
          rvalid_q <= 1;
          rid_q <= 2'(burst.id);
          rdata_q <= memory.exists(slot) ? memory[slot] : {8{32'hBAD0_0BAD}};
          rlast_q <= burst.sent == burst.length - 1;
          rresp_q <= 2'b00;
          if (rresp_error_once) begin
            rresp_q <= 2'b10;
            rresp_error_once = 0;
          end
        end else begin
          rvalid_q <= 0;
          rlast_q <= 0;
        end
      end

      // Draw the ready signals for the next cycle
      awready_q <= !aw_hold && !ddr_rng.chance(aw_stall_percent);
      arready_q <= !ar_hold && reads.size() < 12 && !ddr_rng.chance(ar_stall_percent);
      wready_q <= !r_next && !w_hold && w_queue.size() < 48 && !ddr_rng.chance(w_stall_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Stream sinks

  int ready_percent[3] = '{default: 80};
  bit ready_hold[3] = '{default: 0};
  int ready_allow[3] = '{default: 0};
  bit sink_waiting[3] = '{default: 0};
  bit [320:0] sink_payload[3];
  int stream_beats[3] = '{default: 0};
  int stream_tlasts[3] = '{default: 0};
  int disp_tlasts = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        stream_tready[k] <= 0;
        sink_waiting[k] = 0;
      end
    end else if (model != null) begin
      for (int k = 0; k < 3; k++) begin
        automatic bit [320:0] payload = {stream_tdata[k], stream_tkeep[k], stream_tlast[k], stream_tuser[k]};
        if (sink_waiting[k])
          model.check(stream_tvalid[k] === 1'b1 && payload == sink_payload[k],
                      $sformatf("%s stream changed or dropped a beat before tready (tvalid %b, tkeep 0x%08h to 0x%08h, tuser 0x%08h to 0x%08h)",
                                model.stream_name(k), stream_tvalid[k], sink_payload[k][64:33], payload[64:33],
                                sink_payload[k][31:0], payload[31:0]));
        if (core_out_of_reset)
          model.check(!$isunknown(stream_tvalid[k]), $sformatf("%s tvalid unknown", model.stream_name(k)));
        if (k == DISP) model.display_pins(cycle, stream_tvalid[k] === 1'b1, stream_tlast[k] === 1'b1);
        if (stream_tvalid[k] === 1'b1 && stream_tready[k]) begin
          if (ready_hold[k] && ready_allow[k] > 0) ready_allow[k]--;
          stream_beats[k]++;
          model.stream_beat(k, stream_tdata[k], stream_tkeep[k], stream_tlast[k], stream_tuser[k], cycle);
          sink_waiting[k] = 0;
        end else if (stream_tvalid[k] === 1'b1) begin
          sink_waiting[k] = 1;
          sink_payload[k] = payload;
        end
        // A held stream takes only the beats allowed to it
        if (ready_hold[k]) stream_tready[k] <= ready_allow[k] > 0;
        else stream_tready[k] <= sink_rng.chance(ready_percent[k]);
      end
    end
  end

  // Check that every VALID and READY of the core is low in reset
  always @(posedge clk) begin
    if (model != null && cycle >= 2)
      model.check(scan_out === 16'h0000, $sformatf("scan_out 0x%04h while scan_en is 0", scan_out));
    if (model != null && !rst_n && cycle >= 2) begin
      model.check({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready} === 5'b0 &&
                  {stream_tvalid[0], stream_tvalid[1], stream_tvalid[2]} === 3'b0,
                  "a VALID or READY of the core is not 0 in reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring monitor

  bit [31:0] shadow[16];
  bit shadow_known[16];
  logic previous_in_valid = 0;
  logic [7:0] previous_in_data = 0;
  bit previous_active = 0;
  int ring_sync = 0;
  bit ring_reset_between = 0;
  bit frame_open = 0;
  bit frame_start_active = 0;
  bit frame_interrupted = 0;
  byte unsigned frame_in[$];
  int frame_out[$];
  longint frame_byte5_cycle = 0;
  int ring_frames_closed = 0;
  int ring_result[$];
  longint last_write_cycle = 0;

  always @(negedge ring_rst_n) ring_reset_between = 1;

  amf_config burst_limit_before = new();
  longint burst_limit_cycle = 0;

  function automatic void apply_write(int address, bit [31:0] data);
    if (!is_control(address)) return;
    if (address == REG_BURST_LIMIT) begin
      burst_limit_before = core_values.copy();
      burst_limit_cycle = frame_byte5_cycle;
    end
    shadow[address] = data & register_mask(address);
    shadow_known[address] = 1;
    core_values.value[address] = data & register_mask(address);
    last_write_cycle = frame_byte5_cycle;
    if (address == REG_PRE_ROWS) model.pre_history.set(frame_byte5_cycle, int'(data[15:0]));
    if (address == REG_POST_ROWS) model.post_history.set(frame_byte5_cycle, int'(data[15:0]));
    if (address == REG_READ_MASK) begin
      model.mask_history[MEAS].set(frame_byte5_cycle, int'(data[7:0]));
      model.mask_history[HOST].set(frame_byte5_cycle, int'(data[15:8]));
    end
  endfunction

  function automatic void close_frame();
    int length = frame_in.size();
    bit addressed = frame_in[0][5:0] == NODE_ADDRESS && !frame_in[0][6];
    bit is_read = frame_in[0][7];
    bit all_back = 1;
    foreach (frame_out[i]) if (frame_out[i] < 0) all_back = 0;
    if (!frame_start_active) begin
      foreach (frame_out[i])
        model.check(frame_out[i] < 0, "ring frame that began in reset was not dropped whole");
    end else if (!frame_interrupted) begin
      model.check(all_back, $sformatf("ring frame of %0d bytes did not pass whole", length));
      if (all_back) begin
        if (!addressed) begin
          foreach (frame_in[i])
            model.check(frame_out[i] == frame_in[i], $sformatf("ring frame to node %0d changed in byte %0d",
                                                                frame_in[0][5:0], i));
        end else if (length >= 6) begin
          model.check(frame_out[0] == (frame_in[0] | 8'h40), "ring frame passed without its done flag");
          model.check(frame_out[1] == frame_in[1], "ring frame address byte changed");
          for (int i = 2; i < length; i++)
            if (!is_read || i >= 6)
              model.check(frame_out[i] == frame_in[i], $sformatf("ring write frame byte %0d changed", i));
          if (!is_read)
            apply_write(frame_in[1], {frame_in[5], frame_in[4], frame_in[3], frame_in[2]});
        end else begin
          model.check(frame_out[0] == frame_in[0] || frame_out[0] == (frame_in[0] | 8'h40),
                      "short ring frame byte 0 changed");
          if (length > 1) model.check(frame_out[1] == frame_in[1], "short ring frame byte 1 changed");
          for (int i = 2; i < length; i++)
            if (!is_read) model.check(frame_out[i] == frame_in[i], "short ring write frame changed");
        end
      end
    end
    ring_result = frame_out;
    ring_frames_closed++;
    frame_open = 0;
  endfunction

  always @(posedge ring_clk) begin
    automatic bit active_now = ring_rst_n && ring_sync >= 2;
    if (model != null) begin
      automatic bit cleared = !previous_active || ring_reset_between || !ring_rst_n;
      if (cleared)
        model.check(ring_out_valid !== 1'b1, "ring_out_valid while the node is in reset");
      if (previous_in_valid) begin
        if (!frame_open) begin
          frame_open = 1;
          frame_start_active = previous_active;
          frame_interrupted = 0;
          frame_in.delete();
          frame_out.delete();
        end
        frame_in.push_back(previous_in_data);
        frame_out.push_back(ring_out_valid === 1'b1 ? int'(ring_out_data) : -1);
        if (cleared) frame_interrupted = 1;
        if (frame_in.size() == 6) frame_byte5_cycle = cycle;
      end else begin
        if (frame_open) close_frame();
        if (!cleared) model.check(ring_out_valid === 1'b0, "ring_out_valid without a byte in");
      end
    end
    if (!ring_rst_n) ring_sync = 0;
    else if (ring_sync < 2) ring_sync++;
    previous_active = active_now;
    previous_in_valid = ring_in_valid;
    previous_in_data = ring_in_data;
    ring_reset_between = !ring_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Register ring driver

  bit ring_busy = 0;
  event byte5_driven;

  task automatic ring_frame(input byte unsigned bytes[$], output int result[$]);
    int number;
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1;
    @(negedge ring_clk);
    number = ring_frames_closed;
    foreach (bytes[i]) begin
      ring_in_valid = 1;
      ring_in_data = bytes[i];
      if (i == 5) -> byte5_driven;
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = 8'(rng.next());
    for (int i = 0; i < 4 && ring_frames_closed == number; i++) @(posedge ring_clk);
    #1;
    result = ring_result;
    ring_busy = 0;
  endtask

  task automatic reg_write(int address, bit [31:0] data);
    int result[$];
    ring_frame('{8'(NODE_ADDRESS), 8'(address), data[7:0], data[15:8], data[23:16], data[31:24]}, result);
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    int result[$];
    ring_frame('{8'h80 | 8'(NODE_ADDRESS), 8'(address), 8'(rng.next()), 8'(rng.next()), 8'(rng.next()),
                 8'(rng.next())}, result);
    data = 32'hFFFF_FFFF;
    if (result.size() == 6 && result[2] >= 0 && result[3] >= 0 && result[4] >= 0 && result[5] >= 0)
      data = {8'(result[5]), 8'(result[4]), 8'(result[3]), 8'(result[2])};
    else miss($sformatf("read of register 0x%02h did not come back", address));
    if (address == REG_ID) model.check(data == ID_VALUE, $sformatf("ID reads 0x%08h", data));
    else if (is_control(address) && shadow_known[address])
      model.check(data == shadow[address], $sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address,
                                                     data, shadow[address]));
    else if (address > REG_FILL)
      model.check(data == 0, $sformatf("unused address 0x%02h reads 0x%08h", address, data));
  endtask

  task automatic reg_check(int address);
    bit [31:0] data;
    reg_read(address, data);
  endtask

  // Wait until a status bit has the given value
  task automatic wait_status(int bit_index, bit value, int ring_cycles_limit, output bit [31:0] status);
    longint start = ring_cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (ring_cycle - start > ring_cycles_limit) begin
        miss($sformatf("STATUS bit %0d stayed %0d for %0d ring cycles (STATUS 0x%08h)", bit_index, !value,
                       ring_cycles_limit, status));
        return;
      end
    end while (status[bit_index] != value);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Let a register write reach the core
  task automatic settle();
    ring_cycles(5);
    clk_cycles(10);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic init_shadow();
    for (int a = 0; a < 16; a++) begin
      shadow[a] = register_reset(a);
      shadow_known[a] = 1;
    end
    core_values = new();
  endtask

  // Minimum reset length: 16 clk and 6 ring_clk cycles
  function automatic real reset_length_ns();
    return (16.0 * period_ns > 6.0 * ring_period_ns) ? 16.0 * period_ns : 6.0 * ring_period_ns;
  endfunction

  task automatic core_reset_pulse(real length_ns);
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 0;
    model.core_reset();
    #1;
    model.check({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready} === 5'b0 &&
                {stream_tvalid[0], stream_tvalid[1], stream_tvalid[2]} === 3'b0,
                "a VALID or READY stayed high after the core reset asserted");
    #(length_ns - 1.0);
    rst_n = 1;
    core_values = new();
    core_values.value = shadow;
    if (shadow[REG_CONTROL][0]) model.arm(core_values, 1, cycle, -1);

    // Offer a word to every lane in the first cycle after the core's reset ends
    @(posedge clk);
    #1;
    force_sample = generate_on;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Acquisition control



  // Latest clk cycle, after the bench has seen byte 5 of a write frame, at
  // which the core takes the write: 4 ring_clk and 8 clk cycles, with margin
  function automatic longint write_latency_cycles();
    return longint'((4.0 * ring_period_ns) / period_ns) + 12;
  endfunction

  // Start with the lanes idle, so that the first sample after the start is row 0
  task automatic start_acquisition(bit old_done = 1);
    bit [31:0] control = shadow[REG_CONTROL] | 32'h1;
    amf_config next_values = core_values.copy();
    next_values.value[REG_CONTROL] = control;
    model.arm(next_values, old_done, cycle, -1);
    reg_write(REG_CONTROL, control);
    model.start_after_cycle = last_write_cycle - 4;
    model.start_before_cycle = old_done ? last_write_cycle + write_latency_cycles() : -1;
  endtask

  task automatic generate_samples(int count, int mode = MODE_EVERY_SECOND, int percent = 50);
    generate_mode = mode;
    generate_percent = percent;
    generate_left = count;
    generate_on = 1;
    wait (generate_left == 0);
    generate_on = 0;
  endtask

  task automatic wait_streams_idle(int quiet_cycles);
    int quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      if (stream_tvalid[0] === 1'b1 || stream_tvalid[1] === 1'b1 || stream_tvalid[2] === 1'b1) quiet = 0;
      else quiet++;
    end
  endtask

  // Read every status register once the snapshots have caught up
  task automatic read_status_all(output bit [31:0] values[7]);
    ring_cycles(26);
    for (int i = 0; i < 7; i++) reg_read(REG_STATUS + i, values[i]);
  endtask

  // Stop, wait for the drain and the readers, and check the totals
  task automatic stop_acquisition(int limit_ring_cycles = 20000);
    model.stop_requested = 1;
    reg_write(REG_CONTROL, shadow[REG_CONTROL] & ~32'h1);
    finish_acquisition(limit_ring_cycles);
  endtask

  task automatic finish_acquisition(int limit_ring_cycles = 20000);
    bit [31:0] status;
    bit [31:0] values[7];
    wait_status(ST_RUNNING, 0, limit_ring_cycles, status);
    wait_status(ST_STOPPING, 0, limit_ring_cycles, status);
    wait_streams_idle(40);
    read_status_all(values);
    model.check(values[0][ST_RUNNING] == 0 && values[0][ST_STOPPING] == 0,
                $sformatf("STATUS 0x%08h after the stop", values[0]));
    model.check(values[0][ST_OVERFLOW] == (values[3] != 0),
                $sformatf("STATUS.OVERFLOW %0d with OVERFLOW_ROWS %0d", values[0][ST_OVERFLOW], values[3]));
    model.check(values[0][ST_TRIGGER_DROPPED] == (values[4] != 0),
                $sformatf("STATUS.TRIGGER_DROPPED %0d with DROPPED_TRIGGERS %0d", values[0][ST_TRIGGER_DROPPED],
                          values[4]));
    model.check(values[6] == 0, $sformatf("FILL %0d after the stop", values[6]));
    $display("cycle %0d: stopped, %0d rows, %0d acknowledged, %0d overflow, %0d dropped, last seq 0x%03h",
             cycle, values[1], values[2], values[3], values[4], values[5]);
    model.finish_epoch(1, int'(values[1]), int'(values[2]), int'(values[3]), int'(values[4]), int'(values[5]),
                       int'(values[0][12:8]));
    last_status = values;
  endtask

  // Program the block for one acquisition
  task automatic configure(bit [31:0] base, int rows, int pre, int post, bit [7:0] meas_mask, bit [7:0] host_mask,
                         int trigger_lane = 0, int skew_limit = 8);
    bit [31:0] delays = 0;
    for (int lane = 0; lane < LANES; lane++) delays |= 32'(lane_skew[lane] & 7) << (3 * lane);
    reg_write(REG_RING_BASE, base);
    reg_write(REG_RING_ROWS, rows);
    reg_write(REG_PRE_ROWS, pre);
    reg_write(REG_POST_ROWS, post);
    reg_write(REG_READ_MASK, {16'h0, host_mask, meas_mask});
    reg_write(REG_LANE_DELAY, delays);
    reg_write(REG_TRIGGER, {20'h0, 4'(skew_limit), 5'h0, 3'(trigger_lane)});
    model.config_next.value[REG_TRIGGER] = shadow[REG_TRIGGER];
    settle();
  endtask

  // Skews relative to the trigger lane, which has none
  task automatic set_skews(int trigger_lane, int largest);
    for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = lane == trigger_lane ? 0 : rng.range(0, largest);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Sample number that the lane driver makes after the given count of further samples
  function automatic int sample_ahead(int ahead);
    return model.sample_marks.size() + ahead;
  endfunction

  always @(posedge clk)
    for (int k = 0; k < 3; k++)
      if (rst_n && stream_tvalid[k] === 1'b1 && stream_tready[k] && stream_tlast[k] === 1'b1) begin
        stream_tlasts[k]++;
        if (k == DISP) disp_tlasts++;
      end

  task automatic run_on();
    generate_mode = MODE_EVERY_SECOND;
    generate_left = -1;
    generate_on = 1;
  endtask

  task automatic run_off();
    generate_on = 0;
    clk_cycles(10);
  endtask

  task automatic wait_samples(int count);
    while (model.sample_marks.size() < count) @(posedge clk);
  endtask

  task automatic wait_new_acquisition(int epoch_before, int limit_cycles = 40000);
    longint start = cycle;
    while (model.epoch == epoch_before && cycle - start < limit_cycles) @(posedge clk);
    model.check(model.epoch != epoch_before, $sformatf("no acquisition started in %0d cycles", limit_cycles));
  endtask

  task automatic wait_rows(int rows, int limit_cycles = 40000);
    longint start = cycle;
    while (model.rows_written() < rows && cycle - start < limit_cycles) @(posedge clk);
    model.check(model.rows_written() >= rows, $sformatf("only %0d of %0d rows reached DDR in %0d cycles",
                                                        model.rows_written(), rows, limit_cycles));
  endtask

  task automatic wait_records(int stream, int count, int limit_cycles = 40000);
    longint start = cycle;
    while (stream_tlasts[stream] < count && cycle - start < limit_cycles) @(posedge clk);
    model.check(stream_tlasts[stream] >= count, $sformatf("%s sent %0d of %0d packets in %0d cycles",
                                                          model.stream_name(stream), stream_tlasts[stream],
                                                          count, limit_cycles));
  endtask

  task automatic disp_start(int kind, int seq, int offset, int columns, int rows);
    reg_write(REG_DISP_SEQ, seq);
    reg_write(REG_DISP_OFFSET, offset);
    reg_write(REG_DISP_COLUMNS, columns);
    reg_write(REG_DISP_ROWS, rows);
    settle();
    if (columns > 0 || kind == EXPECT_ERROR)
      model.request_span(kind, 8'(seq), offset, columns, rows == 0 ? 1 : rows, cycle);
    reg_write(REG_CONTROL, shadow[REG_CONTROL] | 32'h2);
  endtask

  task automatic check_status_bit(int bit_index, bit value, string what);
    bit [31:0] status;
    ring_cycles(26);
    reg_read(REG_STATUS, status);
    model.check(status[bit_index] == value, $sformatf("%s: STATUS 0x%08h, bit %0d should be %0d", what, status,
                                                      bit_index, value));
  endtask

  // ring_rst_n low for the minimum length, released just after a ring_clk edge
  task automatic ring_reset_alone();
    @(posedge ring_clk);
    #3;
    ring_rst_n = 0;
    #(reset_length_ns());
    @(posedge ring_clk);
    #3;
    ring_rst_n = 1;
  endtask

  // Expect the ring to hold the core's values again after the reload
  task automatic expect_reload();
    ring_cycles(40);
    for (int a = 0; a < 16; a++) begin
      shadow[a] = core_values.value[a];
      if (a == REG_CONTROL) shadow[a] &= 32'h1;
    end
  endtask

  task automatic check_control_registers();
    for (int a = REG_CONTROL; a <= REG_DISP_ROWS; a++) reg_check(a);
  endtask

  // ---------------------------------------------------------------------------
  // workload: a word on every lane every second cycle, all three readers busy

  task automatic test_workload();
    int rows = 4000;
    int first;
    int beats_before[3];
    int beats_window[3];
    int reads_before[4];
    int reads_window[4];
    int intact;
    real per_row;
    cycle_limit = 150000;
    aw_stall_percent = 5;
    w_stall_percent = 2;
    ar_stall_percent = 5;
    ready_percent = '{90, 90, 90};
    set_skews(0, 7);
    configure(32'h0010_0000, 8192, 0, rows + 64, 8'hFF, 8'hFF);
    reg_write(REG_DISP_SEQ, model.seq_base);
    reg_write(REG_DISP_OFFSET, 0);
    reg_write(REG_DISP_COLUMNS, rows / 4);
    reg_write(REG_DISP_ROWS, 4);
    start_acquisition();
    settle();

    $display("workload: %0d rows at one word per lane every second cycle", rows);
    first = sample_ahead(0);
    mark_at[first] = 2'b01;
    fork
      generate_samples(rows);
    join_none
    wait_samples(first + 1);
    beats_before = stream_beats;
    reads_before = read_beats_by_id;
    wait_rows(16);
    model.request_span(EXPECT_SPAN, 8'(model.seq_base), 0, rows / 4, 4, cycle);
    reg_write(REG_CONTROL, 32'h3);
    wait (generate_on == 0);
    for (int k = 0; k < 3; k++) beats_window[k] = stream_beats[k] - beats_before[k];
    for (int id = 1; id < 4; id++) reads_window[id] = read_beats_by_id[id] - reads_before[id];
    $display("workload: samples done at cycle %0d, %0d rows in DDR", cycle, model.rows_written());

    clk_cycles(600);
    stop_acquisition(40000);
    intact = 0;
    for (int r = 0; r < model.row_sample.size(); r++)
      if (model.row_intact[r] && model.row_sample[r] >= first && model.row_sample[r] < first + rows) intact++;
    per_row = intact > 0 ? 2.0 * rows / intact : 1.0e9;
    $display("FIGURE acq_cycles_per_row %0.4f", per_row);
    $display("FIGURE acq_lost_words %0d", 8 * (rows - intact));
    $display("FIGURE meas_beats_per_kcycle %0.1f", 1000.0 * beats_window[MEAS] / (2.0 * rows));
    $display("FIGURE host_beats_per_kcycle %0.1f", 1000.0 * beats_window[HOST] / (2.0 * rows));
    $display("FIGURE disp_beats_per_kcycle %0.1f", 1000.0 * beats_window[DISP] / (2.0 * rows));
    $display("FIGURE meas_read_beats_per_kcycle %0.1f", 1000.0 * reads_window[1] / (2.0 * rows));
    $display("FIGURE host_read_beats_per_kcycle %0.1f", 1000.0 * reads_window[2] / (2.0 * rows));
    $display("FIGURE disp_read_beats_per_kcycle %0.1f", 1000.0 * reads_window[3] / (2.0 * rows));
    model.check(intact == rows, $sformatf("%0d of %0d rows of the workload reached DDR intact", intact, rows));
    model.check(beats_window[MEAS] > 0 && beats_window[HOST] > 0 && beats_window[DISP] > 0,
                "a reader sent nothing during the workload");
  endtask

  // ---------------------------------------------------------------------------
  // ring: register reads and writes, and frame forms

  task automatic test_ring();
    bit [31:0] value;
    int result[$];
    int unused[$] = '{8'h17, 8'h1F, 8'h20, 8'h3F, 8'h41, 8'h7F, 8'hFF};
    cycle_limit = 200000;

    $display("ring: reset values and identity");
    reg_check(REG_ID);
    check_control_registers();
    for (int a = REG_STATUS; a <= REG_FILL; a++) begin
      reg_read(a, value);
      model.check(value == 0, $sformatf("status register 0x%02h reads 0x%08h after reset", a, value));
    end
    foreach (unused[i]) reg_check(unused[i]);

    $display("ring: every control register");
    repeat (3) begin
      for (int a = REG_LANE_DELAY; a <= REG_DISP_ROWS; a++) reg_write(a, rng.next());
      check_control_registers();
    end
    for (int a = REG_LANE_DELAY; a <= REG_DISP_ROWS; a++) begin
      reg_write(a, 32'hFFFF_FFFF);
      reg_check(a);
      reg_write(a, 32'h0);
      reg_check(a);
    end

    $display("ring: actions read 0, DISP_START without an entry, CLEAR");
    model.request_span(EXPECT_ERROR, 8'h00, 0, 0, 1, cycle);
    reg_write(REG_CONTROL, 32'h0000_0006);
    reg_check(REG_CONTROL);
    wait_records(DISP, 1, 2000);
    check_status_bit(ST_DISP_ERROR, 1, "after an error record");
    reg_write(REG_CONTROL, 32'h0000_0004);
    check_status_bit(ST_DISP_ERROR, 0, "after CLEAR");

    $display("ring: read-only and unused addresses ignore writes");
    reg_write(REG_ID, 32'h1234_5678);
    reg_check(REG_ID);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_FILL, 32'hFFFF_FFFF);
    reg_read(REG_STATUS, value);
    model.check(value == 0, $sformatf("STATUS reads 0x%08h after a write", value));
    reg_write(8'h20, 32'hFFFF_FFFF);
    reg_check(8'h20);

    $display("ring: frames for other nodes and frames already done");
    ring_frame('{8'h02, 8'(REG_PRE_ROWS), 8'h11, 8'h22, 8'h33, 8'h44}, result);
    ring_frame('{8'h00, 8'(REG_PRE_ROWS), 8'h11, 8'h22, 8'h33, 8'h44}, result);
    ring_frame('{8'h3F, 8'(REG_PRE_ROWS), 8'h11, 8'h22, 8'h33, 8'h44}, result);
    ring_frame('{8'h82, 8'(REG_ID), 8'h55, 8'h66, 8'h77, 8'h88}, result);
    ring_frame('{8'h41, 8'(REG_PRE_ROWS), 8'h11, 8'h22, 8'h33, 8'h44}, result);
    ring_frame('{8'hC1, 8'(REG_ID), 8'h55, 8'h66, 8'h77, 8'h88}, result);
    reg_check(REG_PRE_ROWS);

    $display("ring: short and long frames");
    for (int length = 1; length <= 5; length++) begin
      byte unsigned bytes[$] = '{8'(NODE_ADDRESS), 8'(REG_POST_ROWS), 8'h5A, 8'hA5, 8'h3C, 8'hC3};
      bytes = bytes[0:length - 1];
      ring_frame(bytes, result);
      reg_check(REG_POST_ROWS);
      bytes[0] = 8'h80 | 8'(NODE_ADDRESS);
      ring_frame(bytes, result);
    end
    ring_frame('{8'(NODE_ADDRESS), 8'(REG_POST_ROWS), 8'h21, 8'h43, 8'h00, 8'h00, 8'h99}, result);
    reg_check(REG_POST_ROWS);
    ring_frame('{8'(NODE_ADDRESS), 8'(REG_PRE_ROWS), 8'h65, 8'h87, 8'h00, 8'h00, 8'h99, 8'h98, 8'h97}, result);
    reg_check(REG_PRE_ROWS);
    ring_frame('{8'h80 | 8'(NODE_ADDRESS), 8'(REG_ID), 8'h00, 8'h00, 8'h00, 8'h00, 8'hAB, 8'hCD}, result);
    model.check(result.size() == 8 && result[2] == 8'h01 && result[5] == 8'h41 && result[6] == 8'hAB &&
                result[7] == 8'hCD, "long read frame of the ID");

    $display("ring: status registers during an acquisition");
    set_skews(0, 3);
    configure(32'h0001_0000, 256, 2, 5, 8'hFF, 8'h01);
    reg_write(REG_FLUSH_TIMEOUT, 64);
    reg_write(REG_BURST_LIMIT, 32'h888);
    start_acquisition();
    settle();
    mark_period = 40;
    mark_origin = sample_ahead(10);
    run_on();
    repeat (6) begin
      bit [31:0] write_row;
      bit [31:0] ack_row;
      clk_cycles(150);
      reg_read(REG_WRITE_ROW, write_row);
      reg_read(REG_ACK_ROW, ack_row);
      reg_read(REG_STATUS, value);
      model.check(value[ST_RUNNING] && ack_row <= write_row && ack_row <= model.acked_rows &&
                  write_row <= model.sample_marks.size(),
                  $sformatf("while running: STATUS 0x%08h, WRITE_ROW %0d, ACK_ROW %0d (%0d acknowledged)", value,
                            write_row, ack_row, model.acked_rows));
    end
    mark_period = 0;
    run_off();
    clk_cycles(200);
    stop_acquisition();
    reg_read(REG_LAST_SEQ, value);
    model.check(value[8] == 1, $sformatf("LAST_SEQ 0x%08h after triggers", value));
  endtask

  // ---------------------------------------------------------------------------
  // ring_reset: the ring reset against register transfers and the reload

  task automatic test_ring_reset();
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] base_first = 32'h0004_0000;
    cycle_limit = 500000;
    set_skews(0, 5);
    configure(base_first, 256, 12, 10, 8'hFF, 8'h0F);
    reg_write(REG_FLUSH_TIMEOUT, 40);
    start_acquisition();
    settle();
    run_on();
    clk_cycles(200);

    $display("ring_reset: ring reset alone while the core runs");
    ring_reset_alone();
    expect_reload();
    check_control_registers();
    check_status_bit(ST_RUNNING, 1, "after a ring reset alone");

    $display("ring_reset: ring reset in each cycle of a register transfer");
    for (int offset = 0; offset <= 32; offset++) begin
      int address = (offset % 3 == 2) ? REG_RING_BASE : REG_PRE_ROWS;
      bit [31:0] old_value = shadow[address];
      bit [31:0] new_value = address == REG_PRE_ROWS ? 32'(20 + offset) :
                             (old_value == base_first ? 32'h0006_0200 : base_first);
      int mark;
      fork
        begin
          @(byte5_driven);
          #(ring_period_ns / 2.0 + offset * period_ns + 1.3);
          ring_rst_n = 0;
          #(reset_length_ns());
          ring_rst_n = 1;
        end
      join_none
      reg_write(address, new_value);
      wait (ring_rst_n == 1'b0);
      wait (ring_rst_n == 1'b1);
      shadow_known[address] = 0;
      ring_cycles(40);
      reg_read(address, value);
      model.check(value == old_value || value == new_value,
                  $sformatf("register 0x%02h reads 0x%08h after a ring reset %0d cycles into its transfer (0x%08h or 0x%08h)",
                            address, value, offset, old_value, new_value));
      for (int a = 0; a < 16; a++) shadow[a] = core_values.value[a] & (a == REG_CONTROL ? 32'h1 : 32'hFFFF_FFFF);
      shadow[address] = value;
      shadow_known[address] = 1;
      core_values.value[address] = value;
      if (address == REG_PRE_ROWS) model.pre_history.set(cycle, int'(value));
      reg_check(REG_CONTROL);
      reg_check(REG_POST_ROWS);
      reg_check(REG_READ_MASK);
      reg_check(address == REG_PRE_ROWS ? REG_RING_BASE : REG_PRE_ROWS);
      reg_read(REG_STATUS, status);
      model.check(status[ST_RUNNING] == 1, $sformatf("acquisition stopped after a ring reset %0d cycles into a transfer",
                                                     offset));
      mark = sample_ahead(30);
      mark_at[mark] = 2'b01;
      wait_samples(mark + 5);
    end

    $display("ring_reset: a write in the first cycle after the ring reset ends");
    @(posedge ring_clk);
    #3;
    ring_rst_n = 0;
    #(reset_length_ns());
    @(posedge ring_clk);
    #3;
    ring_rst_n = 1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    for (int a = 0; a < 16; a++) shadow[a] = core_values.value[a] & (a == REG_CONTROL ? 32'h1 : 32'hFFFF_FFFF);
    reg_write(REG_POST_ROWS, 32'd33);
    ring_cycles(40);
    reg_check(REG_POST_ROWS);
    check_control_registers();
    settle();
    mark_at[sample_ahead(20)] = 2'b01;
    clk_cycles(300);

    $display("ring_reset: frames during the ring reset are dropped");
    fork
      begin
        @(posedge ring_clk);
        #3;
        ring_rst_n = 0;
        #(reset_length_ns());
        @(posedge ring_clk);
        #3;
        ring_rst_n = 1;
      end
    join_none
    #1;
    reg_write(REG_PRE_ROWS, 32'd99);
    wait (ring_rst_n == 1'b1);
    @(posedge ring_clk);
    for (int a = 0; a < 16; a++) shadow[a] = core_values.value[a] & (a == REG_CONTROL ? 32'h1 : 32'hFFFF_FFFF);
    shadow[REG_PRE_ROWS] = model.pre_history.value[model.pre_history.value.size() - 2];
    core_values.value[REG_PRE_ROWS] = shadow[REG_PRE_ROWS];
    model.pre_history.set(cycle, int'(shadow[REG_PRE_ROWS]));
    ring_cycles(40);
    check_control_registers();

    run_off();
    clk_cycles(300);
    stop_acquisition();

    $display("ring_reset: the next start takes the reloaded ring base");
    run_on();
    clk_cycles(20);
    start_acquisition();
    clk_cycles(600);
    run_off();
    clk_cycles(200);
    stop_acquisition();
  endtask

  // ---------------------------------------------------------------------------
  // masks: compaction of every kind of channel mask

  task automatic test_masks();
    bit [7:0] meas_masks[$] = '{8'hFF, 8'h01, 8'h80, 8'hA5, 8'h00, 8'h7E, 8'h3C};
    bit [7:0] host_masks[$] = '{8'h0F, 8'hFF, 8'h00, 8'h5A, 8'h03, 8'hC1, 8'h42};
    cycle_limit = 400000;
    for (int round = 0; round < meas_masks.size(); round++) begin
      bit [31:0] limits = rng.next() & 32'hFFF;
      $display("masks: round %0d, meas 0x%02h, host 0x%02h, burst limits 0x%03h", round, meas_masks[round],
               host_masks[round], limits);
      set_skews(0, rng.range(0, 7));
      configure(32'h0020_0000 + 32'h0001_0000 * round, 256 + 64 * round, rng.range(0, 30), rng.range(0, 50),
              meas_masks[round], host_masks[round]);
      reg_write(REG_BURST_LIMIT, limits);
      reg_write(REG_FLUSH_TIMEOUT, 30);
      settle();
      start_acquisition();
      settle();
      mark_period = rng.range(20, 45);
      mark_origin = sample_ahead(3);
      if (round == 3) begin
        fork
          generate_samples(500, MODE_PAIRS);
        join_none
        clk_cycles(500);
        $display("masks: mask change while windows are sent");
        reg_write(REG_READ_MASK, 32'h0000_E718);
        wait (generate_on == 0);
      end else generate_samples(500, round % 2 ? MODE_RANDOM : MODE_EVERY_SECOND, 45);
      mark_period = 0;
      clk_cycles(300);
      stop_acquisition();
    end
  endtask

  // ---------------------------------------------------------------------------
  // decimator: spans, clamping, error records and the stop

  task automatic read_last_seq(output int seq);
    bit [31:0] value;
    ring_cycles(26);
    reg_read(REG_LAST_SEQ, value);
    model.check(value[8] == 1, $sformatf("LAST_SEQ 0x%08h after a trigger", value));
    seq = int'(value[7:0]);
  endtask

  task automatic test_decimator();
    int first;
    int base_seq;
    int last;
    cycle_limit = 500000;
    set_skews(0, 3);
    configure(32'h0008_0000, 2048, 0, 400, 8'h01, 8'h03);
    reg_write(REG_FLUSH_TIMEOUT, 40);
    start_acquisition();
    settle();
    base_seq = model.seq_base;
    ready_hold[HOST] = 1;
    first = sample_ahead(0);
    mark_at[first + 300] = 2'b01;
    mark_at[first + 700] = 2'b10;
    run_on();
    wait_rows(730);

    $display("decimator: spans inside the record");
    disp_start(EXPECT_SPAN, base_seq, -100, 20, 10);
    wait_records(DISP, 1);
    disp_start(EXPECT_SPAN, base_seq + 1, -37, 9, 13);
    wait_records(DISP, 2);
    disp_start(EXPECT_SPAN, base_seq, 5, 30, 0);
    wait_records(DISP, 3);

    $display("decimator: start clamped to row 0");
    disp_start(EXPECT_SPAN, base_seq, -400, 10, 7);
    wait_records(DISP, 4);
    disp_start(EXPECT_SPAN, base_seq + 1, -1000, 3, 2);
    wait_records(DISP, 5);

    $display("decimator: no columns, and a start while a span is sent");
    disp_start(EXPECT_SPAN, base_seq, 0, 0, 4);
    clk_cycles(400);
    model.check(disp_tlasts == 5, "a span of no columns sent a record");
    ready_hold[DISP] = 1;
    disp_start(EXPECT_SPAN, base_seq + 1, 2, 60, 3);
    while (stream_tvalid[DISP] !== 1'b1) @(posedge clk);
    reg_write(REG_CONTROL, shadow[REG_CONTROL] | 32'h2);
    clk_cycles(100);
    ready_hold[DISP] = 0;
    wait_records(DISP, 6);
    clk_cycles(400);
    model.check(disp_tlasts == 6, "a DISP_START during a span was not ignored");

    $display("decimator: error record for a sequence number never recorded");
    disp_start(EXPECT_ERROR, base_seq + 77, 0, 5, 5);
    wait_records(DISP, 7);
    check_status_bit(ST_DISP_ERROR, 1, "after an error record");
    reg_write(REG_CONTROL, shadow[REG_CONTROL] | 32'h4);
    check_status_bit(ST_DISP_ERROR, 0, "after CLEAR");

    $display("decimator: error records queued behind a held stream");
    ready_hold[DISP] = 1;
    for (int i = 0; i < 3; i++) begin
      disp_start(EXPECT_ERROR, base_seq + 77 + i, 0, 5, 5);
      clk_cycles(40);
    end
    model.check(disp_tlasts == 7 && stream_tvalid[DISP] === 1'b1,
                $sformatf("disp: %0d records taken, tvalid %b while the stream was held", disp_tlasts - 7,
                          stream_tvalid[DISP]));
    ready_hold[DISP] = 0;
    wait_records(DISP, 10);
    reg_write(REG_CONTROL, shadow[REG_CONTROL] | 32'h4);
    check_status_bit(ST_DISP_ERROR, 0, "after CLEAR");

    $display("decimator: error records for freed and reused entries");
    reg_write(REG_POST_ROWS, 4);
    settle();
    ready_hold[HOST] = 0;
    ready_percent[HOST] = 100;
    wait_records(HOST, 2);
    wait_records(MEAS, 2);
    clk_cycles(100);
    disp_start(EXPECT_ERROR, base_seq, 0, 4, 4);
    wait_records(DISP, 11);
    mark_period = 20;
    mark_origin = sample_ahead(5);
    wait_samples(mark_origin + 20 * 29 + 1);
    mark_period = 0;
    clk_cycles(400);
    read_last_seq(last);
    wait_records(HOST, int'(8'(last - base_seq)) + 1);
    clk_cycles(100);
    disp_start(EXPECT_ERROR, base_seq + 1, 0, 4, 4);
    wait_records(DISP, 12);

    $display("decimator: a span cut by the stop");
    reg_write(REG_POST_ROWS, 3000);
    settle();
    ready_hold[HOST] = 1;
    mark_at[sample_ahead(10)] = 2'b01;
    wait_samples(sample_ahead(41));
    clk_cycles(100);
    read_last_seq(last);
    disp_start(EXPECT_SPAN, last, 0, 500, 10);
    clk_cycles(300);
    run_off();
    model.stop_requested = 1;
    reg_write(REG_CONTROL, 32'h0);
    clk_cycles(200);
    ready_hold[HOST] = 0;
    finish_acquisition();
  endtask

  // ---------------------------------------------------------------------------
  // overflow: held DDR writes under lane skew, then a stopped lane

  task automatic test_overflow();
    bit [31:0] value;
    int first;
    int stop_at;
    bit [31:0] status;
    cycle_limit = 300000;

    $display("overflow: DDR writes held under lane skew");
    set_skews(0, 7);
    configure(32'h0030_0000, 4096, 2, 30, 8'hFF, 8'h00, 0, 8);
    reg_write(REG_FLUSH_TIMEOUT, 50);
    start_acquisition();
    settle();
    mark_period = 97;
    mark_origin = sample_ahead(10);
    generate_mode = MODE_PAIRS;
    generate_left = -1;
    generate_on = 1;
    clk_cycles(300);
    aw_hold = 1;
    w_hold = 1;
    clk_cycles(1800);
    aw_hold = 0;
    w_hold = 0;
    clk_cycles(1500);
    mark_period = 0;
    run_off();
    clk_cycles(300);
    stop_acquisition();
    model.check(last_status[3] > 0, "no row was refused while DDR writes were held");
    model.check(last_status[0][ST_LANE_FAULT] == 0, "lane fault under a skew within the limit");
    reg_write(REG_CONTROL, 32'h4);
    ring_cycles(30);
    reg_read(REG_STATUS, value);
    model.check(value[ST_OVERFLOW] == 0, $sformatf("STATUS 0x%08h after CLEAR", value));
    reg_read(REG_OVERFLOW_ROWS, value);
    model.check(value == last_status[3], $sformatf("OVERFLOW_ROWS %0d after CLEAR, %0d before", value,
                                                   last_status[3]));

    $display("overflow: a lane that stops");
    set_skews(0, 3);
    configure(32'h0031_0000, 1024, 4, 600, 8'hFF, 8'h0F, 0, 3);
    start_acquisition();
    settle();
    first = sample_ahead(0);
    mark_at[first + 50] = 2'b01;
    run_on();
    wait_rows(60);
    disp_start(EXPECT_SPAN, model.seq_base, -10, 300, 60000);
    wait_rows(100);
    stop_at = sample_ahead(20);
    model.stop_requested = 1;
    lane_stop[5] = stop_at;
    wait_status(ST_LANE_FAULT, 1, 4000, status);
    run_off();
    lane_stop[5] = -1;
    finish_acquisition();
    model.check(last_status[1] == stop_at - first,
                $sformatf("WRITE_ROW %0d after lane 5 stopped at row %0d", last_status[1], stop_at - first));
    model.check(last_status[0][ST_LANE_FAULT] == 1, "LANE_FAULT not set");
  endtask

  // ---------------------------------------------------------------------------
  // overwrite: a slow host, a full table, cut windows and a held start

  task automatic test_overwrite();
    bit [31:0] status;
    int cut_before;
    int epoch_before;
    cycle_limit = 500000;

    $display("overwrite: a full table under a slow host consumer");
    set_skews(0, 4);
    ready_percent[HOST] = 3;
    ready_percent[MEAS] = 100;
    configure(32'h0040_0000, 2048, 10, 40, 8'hFF, 8'h33);
    reg_write(REG_FLUSH_TIMEOUT, 40);
    start_acquisition();
    settle();
    mark_period = 24;
    mark_origin = sample_ahead(30);
    generate_samples(1500);
    mark_period = 0;
    model.stop_requested = 1;
    reg_write(REG_CONTROL, 32'h0);
    settle();
    ready_percent[HOST] = 100;
    finish_acquisition(60000);
    model.check(last_status[4] > 0, "no trigger was dropped with a full table");

    $display("overwrite: windows overwritten in a small ring");
    ready_percent[HOST] = 4;
    cut_before = model.cut_windows;
    configure(32'h0040_0000, 64, 10, 40, 8'hFF, 8'h33);
    start_acquisition();
    settle();
    mark_period = 24;
    mark_origin = sample_ahead(30);
    generate_samples(2000);
    mark_period = 0;

    $display("overwrite: stop with windows open");
    run_on();
    clk_cycles(100);
    mark_at[sample_ahead(3)] = 2'b01;
    clk_cycles(60);
    model.stop_requested = 1;
    reg_write(REG_CONTROL, 32'h0);
    run_off();
    finish_acquisition(60000);
    model.check(model.cut_windows > cut_before, "no window was cut in a small ring");

    $display("overwrite: a start held while the last acquisition stops");
    start_acquisition();
    settle();
    mark_period = 16;
    mark_origin = sample_ahead(30);
    run_on();
    clk_cycles(1500);
    mark_period = 0;
    reg_write(REG_RING_BASE, 32'h0041_0000);
    model.stop_requested = 1;
    reg_write(REG_CONTROL, 32'h0);
    settle();
    reg_read(REG_STATUS, status);
    model.check(status[ST_STOPPING] == 1, $sformatf("STATUS 0x%08h, expected STOPPING with a slow host", status));
    epoch_before = model.epoch;
    start_acquisition(0);
    clk_cycles(200);
    ready_percent[HOST] = 100;
    wait_new_acquisition(epoch_before, 60000);
    wait_rows(200);
    run_off();
    clk_cycles(200);
    stop_acquisition();
  endtask

  // ---------------------------------------------------------------------------
  // windows: clamped starts, unaligned windows across a 4 KB page and the ring's end

  task automatic test_windows();
    int first;
    int base_seq;
    int epoch_before;
    cycle_limit = 400000;

    $display("windows: pre-trigger count reaching before the start");
    set_skews(0, 6);
    configure(32'h0000_3E00, 112, 100, 20, 8'hFF, 8'h0F);
    reg_write(REG_FLUSH_TIMEOUT, 30);
    start_acquisition();
    settle();
    base_seq = model.seq_base;
    ready_hold[HOST] = 1;
    first = sample_ahead(0);
    mark_at[first + 5] = 2'b01;
    generate_mode = MODE_RANDOM;
    generate_percent = 30;
    generate_left = -1;
    generate_on = 1;
    wait_rows(30);
    disp_start(EXPECT_SPAN, base_seq, -50, 6, 4);
    wait_records(DISP, 1);
    disp_start(EXPECT_SPAN, base_seq, -3, 4, 5);
    wait_records(DISP, 2);
    ready_hold[HOST] = 0;
    ready_percent = '{100, 100, 100};

    $display("windows: unaligned windows across a 4 KB page and the ring's end");
    for (int i = 0; i < 30; i++) begin
      reg_write(REG_PRE_ROWS, i % 5 == 0 ? 0 : rng.range(1, 9));
      reg_write(REG_POST_ROWS, i % 5 == 0 ? 60 : rng.range(5, 50));
      if (i % 7 == 3) reg_write(REG_BURST_LIMIT, rng.next() & 32'h777);
      if (i % 7 == 5) reg_write(REG_BURST_LIMIT, 32'h888);
      settle();
      mark_at[sample_ahead(rng.range(3, 20))] = 2'b01;
      wait_samples(sample_ahead(41));
    end
    run_off();
    clk_cycles(300);
    stop_acquisition();
    $display("windows: %0d reads ended at a 4 KB page, %0d at the ring's end", reads_to_page_end, reads_to_ring_end);
    model.check(reads_to_page_end > 0 && reads_to_ring_end > 0, "no read was split at a 4 KB page or the ring's end");

    $display("windows: both readers wait on one acknowledgement with more than 65,536 rows left");
    set_skews(0, 7);
    configure(32'h0090_0000, 4096, 100, 65535, 8'hFF, 8'hFF);
    reg_write(REG_BURST_LIMIT, 32'h888);
    reg_write(REG_FLUSH_TIMEOUT, 20);
    ready_percent = '{100, 100, 100};
    epoch_before = model.epoch;
    start_acquisition();
    settle();
    first = sample_ahead(0);
    mark_at[first + 150] = 2'b01;
    ar_first_slot = '{default: -1};
    ar_rows = '{default: 0};
    fork
      generate_samples(200);
    join_none
    wait_new_acquisition(epoch_before);
    while (model.acked_rows < 64) @(posedge clk);
    b_hold = 1;
    wait (generate_on == 0);
    wait_rows(160);
    wait_reads_idle(200);
    check_tie_at_acknowledgement(100, 65535);
    clk_cycles(300);
    stop_acquisition();
  endtask

  // Wait until no read address has been presented for some cycles and every read has returned
  task automatic wait_reads_idle(int quiet_cycles);
    int quiet = 0;
    int count = ddr_ar_count;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      if (ddr_ar_count != count || read_beats_outstanding[1] + read_beats_outstanding[2] +
          read_beats_outstanding[3] != 0) quiet = 0;
      else quiet++;
      count = ddr_ar_count;
    end
  endtask

  // Both segment readers stand at the acknowledged row of one window. When the held write responses
  // go out, the reader with the larger backlog must present the first read, meas on a tie.
  task automatic check_tie_at_acknowledgement(int pre, int post);
    int window_rows = pre + post + 1;
    int trigger_row = model.candidate_rows.size() == 1 ? model.candidate_rows[0] : -1;
    int start_slot = slot_of(model.config_now.ring_base()) + trigger_row - pre;
    int backlog[2];
    int expected;
    longint release_cycle;
    model.check(trigger_row >= pre, $sformatf("%0d triggers, first at row %0d, for a window of %0d rows before",
                                              model.candidate_rows.size(), trigger_row, pre));
    for (int k = 0; k < 2; k++) begin
      backlog[k] = window_rows - ar_rows[k + 1];
      model.check(ar_first_slot[k + 1] == start_slot && trigger_row - pre + ar_rows[k + 1] == model.acked_rows,
                  $sformatf("%s read %0d rows from slot %0d, expected to wait at row %0d from slot %0d",
                            model.stream_name(k), ar_rows[k + 1], ar_first_slot[k + 1], model.acked_rows,
                            start_slot));
    end
    model.check(backlog[MEAS] > 65536 && backlog[HOST] > 65536,
                $sformatf("backlogs %0d and %0d are not above 65,536 rows", backlog[MEAS], backlog[HOST]));
    expected = backlog[MEAS] >= backlog[HOST] ? 1 : 2;
    $display("windows: backlogs meas %0d, host %0d at row %0d, releasing the write responses", backlog[MEAS],
             backlog[HOST], model.acked_rows);
    ar_order.delete();
    b_hold = 0;
    release_cycle = cycle;
    while (ar_order.size() == 0 && cycle - release_cycle < 400) @(posedge clk);
    model.check(ar_order.size() > 0 && ar_order[0] == expected,
                $sformatf("first read after the acknowledgement has ARID %0d, expected %0d",
                          ar_order.size() > 0 ? ar_order[0] : -1, expected));
  endtask

  // ---------------------------------------------------------------------------
  // skew: lane skews 0 to 7 and a start at each phase

  task automatic test_skew();
    int modes[3] = '{MODE_EVERY_SECOND, MODE_RANDOM, MODE_PAIRS};
    cycle_limit = 400000;
    for (int round = 0; round < 12; round++) begin
      int trigger_lane;
      int epoch_before = model.epoch;
      bit rotate = round < LANES;
      run_off();

      // Rotate the delays in the first eight rounds, so that every lane meets every delay from 0 to 7
      if (rotate) begin
        trigger_lane = (LANES - round) % LANES;
        for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = (lane + round) % LANES;
      end else begin
        int order[$] = '{1, 2, 3, 4, 5, 6, 7};
        int next = 0;
        trigger_lane = rng.range(0, 7);
        for (int i = order.size() - 1; i > 0; i--) begin
          int j = rng.range(0, i);
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        for (int lane = 0; lane < LANES; lane++)
          if (lane == trigger_lane) lane_skew[lane] = 0;
          else begin
            lane_skew[lane] = order[next];
            next++;
          end
      end
      configure(32'h0050_0000 + 32'h0000_8000 * (round % 4), 256, 3, 6, 8'hFF, 8'(rng.range(1, 255)),
              trigger_lane, 8);
      reg_write(REG_FLUSH_TIMEOUT, 20);
      settle();
      $display("skew: round %0d, trigger lane %0d, skews %p", round, trigger_lane, lane_skew);
      generate_percent = 45;
      generate_left = -1;

      // Offer a word in every cycle around a rotated start, so that the word before each lane's
      // first word arrives one cycle ahead of its delay and must be dropped
      if (rotate) begin
        generate_mode = MODE_EVERY_CYCLE;
        generate_on = 1;
        clk_cycles(rng.range(2, 9));
        start_acquisition();
        mark_period = 17;
        mark_origin = sample_ahead(5);
        while (cycle < model.start_before_cycle + 2 * LANES) @(posedge clk);
        generate_mode = modes[round % 3];
      end else begin
        generate_mode = modes[round % 3];
        generate_on = 1;
        clk_cycles(rng.range(20, 31));
        start_acquisition();
        mark_period = 17;
        mark_origin = sample_ahead(5);
      end
      while (model.epoch <= epoch_before) @(posedge clk);
      wait_rows(120);
      mark_period = 0;
      clk_cycles(rng.range(0, 11));
      stop_acquisition();
    end
    run_off();
  endtask

  // ---------------------------------------------------------------------------
  // flush: partial groups after the front end stops

  task automatic test_flush();
    int first;
    bit [31:0] value;
    longint last_sample;
    longint flush_delay;
    cycle_limit = 400000;

    $display("flush: the front end stops inside a group after a trigger");
    set_skews(0, 5);
    configure(32'h0060_0000, 1024, 20, 100, 8'hFF, 8'hF0);
    reg_write(REG_FLUSH_TIMEOUT, 100);
    start_acquisition();
    settle();
    first = sample_ahead(0);
    mark_at[first + 200] = 2'b01;
    generate_samples(313);
    wait_records(MEAS, 1, 3000);
    wait_records(HOST, 1, 3000);
    model.check(model.rows_written() == 313, $sformatf("%0d of 313 rows in DDR after the flush",
                                                       model.rows_written()));
    ring_cycles(30);
    reg_read(REG_ACK_ROW, value);
    model.check(value == 313, $sformatf("ACK_ROW %0d after the flush, expected 313", value));
    reg_read(REG_STATUS, value);
    model.check(value[ST_RUNNING] == 1, "acquisition stopped by itself");

    $display("flush: the rest of the group follows in the same block");
    generate_samples(20);
    wait_rows(333, 3000);

    $display("flush: slow lanes, a short timeout and the decimator always asking");
    reg_write(REG_FLUSH_TIMEOUT, 0);
    reg_write(REG_POST_ROWS, 40);
    settle();
    disp_start(EXPECT_EITHER, model.seq_base, -200, 400, 1);
    mark_period = 25;
    mark_origin = sample_ahead(5);
    generate_samples(300, MODE_RANDOM, 8);
    mark_period = 0;
    clk_cycles(1000);
    stop_acquisition();

    $display("flush: the longest timeout, 65,535 cycles");
    reg_write(REG_FLUSH_TIMEOUT, 32'hFFFF);
    start_acquisition();
    settle();
    generate_samples(40);
    wait_rows(32, 2000);
    last_sample = model.sample_cycle[model.sample_cycle.size() - 1];
    wait_rows(40, 70000);
    flush_delay = model.aw_cycle[model.aw_cycle.size() - 1] - last_sample;
    $display("flush: partial group written %0d cycles after its last word", flush_delay);
    model.check(flush_delay >= 65535 && flush_delay <= 65535 + 64,
                $sformatf("partial group written %0d cycles after its last word, timeout 65,535", flush_delay));
    stop_acquisition();
  endtask

  // ---------------------------------------------------------------------------
  // wready: random WREADY stalls under full read traffic, and AXI error responses

  task automatic test_wready();
    cycle_limit = 400000;
    w_stall_percent = 40;
    aw_stall_percent = 30;
    ar_stall_percent = 30;
    b_delay_max = 60;
    read_latency_min = 2;
    read_latency_max = 30;
    ready_percent = '{100, 100, 100};

    $display("wready: random WREADY stalls under full read traffic");
    set_skews(0, 7);
    configure(32'h0070_0000, 2048, 50, 300, 8'hFF, 8'hFF);
    reg_write(REG_BURST_LIMIT, 32'h888);
    reg_write(REG_FLUSH_TIMEOUT, 64);
    start_acquisition();
    settle();
    mark_period = 150;
    mark_origin = sample_ahead(60);
    generate_mode = MODE_RANDOM;
    generate_percent = 40;
    generate_left = -1;
    generate_on = 1;
    wait_rows(200);
    disp_start(EXPECT_EITHER, model.seq_base, -50, 300, 8);
    clk_cycles(1500);

    $display("wready: error responses set AXI_ERROR");
    bresp_error_once = 1;
    clk_cycles(400);
    check_status_bit(ST_AXI_ERROR, 1, "after a write error response");
    reg_write(REG_CONTROL, shadow[REG_CONTROL] | 32'h4);
    check_status_bit(ST_AXI_ERROR, 0, "after CLEAR");
    rresp_error_once = 1;
    clk_cycles(400);
    check_status_bit(ST_AXI_ERROR, 1, "after a read error response");
    clk_cycles(2000);
    mark_period = 0;
    run_off();
    clk_cycles(300);
    stop_acquisition();

    $display("wready: a start clears AXI_ERROR");
    w_stall_percent = 60;
    start_acquisition();
    check_status_bit(ST_AXI_ERROR, 0, "after a start");
    run_on();
    clk_cycles(1500);
    run_off();
    clk_cycles(300);
    stop_acquisition();
  endtask

  // ---------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic, both together, from random states

  task automatic busy_traffic(int round);
    bit [7:0] meas_mask = 8'(rng.next());
    bit [7:0] host_mask = 8'(rng.next());
    set_skews(0, 7);
    $display("resets: traffic with masks 0x%02h and 0x%02h", meas_mask, host_mask);
    configure(32'h0080_0000 + 32'h0001_0000 * round, 512, rng.range(0, 20), rng.range(10, 80), meas_mask,
              host_mask);
    reg_write(REG_BURST_LIMIT, rng.next() & 32'hFFF);
    reg_write(REG_FLUSH_TIMEOUT, rng.range(10, 80));
    for (int k = 0; k < 3; k++) ready_percent[k] = rng.range(20, 100);
    w_stall_percent = rng.range(0, 30);
    start_acquisition();
    settle();
    mark_period = rng.range(15, 60);
    mark_origin = sample_ahead(5);
    generate_mode = MODE_RANDOM;
    generate_percent = 45;
    generate_left = -1;
    generate_on = 1;
  endtask

  task automatic test_resets();
    bit [31:0] value;
    int epoch_before;
    cycle_limit = 600000;

    $display("resets: core reset alone in the middle of a write burst");
    busy_traffic(0);
    wait_rows(200);
    epoch_before = model.epoch;
    wait (w_beat_in_burst >= 3 && w_beat_in_burst <= 12);
    #(period_ns * 0.3);
    fork
      core_reset_pulse(reset_length_ns());
      begin
        #(period_ns);
        reg_check(REG_PRE_ROWS);
        reg_read(REG_STATUS, value);
        reg_write(REG_DISP_ROWS, 3);
        reg_check(REG_DISP_ROWS);
      end
    join
    $display("resets: traffic from the first cycle after the core reset");
    wait_new_acquisition(epoch_before);
    wait_rows(150);
    clk_cycles(500);
    mark_period = 0;
    run_off();
    clk_cycles(300);
    stop_acquisition();

    $display("resets: core reset with test_mode bypassing the synchronizers");
    busy_traffic(6);
    wait_rows(150);
    epoch_before = model.epoch;
    test_mode = 1;
    core_reset_pulse(reset_length_ns());
    wait_new_acquisition(epoch_before);
    wait_rows(100);
    test_mode = 0;
    mark_period = 0;
    run_off();
    clk_cycles(300);
    stop_acquisition();

    $display("resets: ring reset alone in mid-traffic");
    busy_traffic(1);
    wait_rows(100);
    ring_reset_alone();
    expect_reload();
    check_control_registers();
    clk_cycles(600);
    mark_period = 0;
    run_off();
    clk_cycles(300);
    stop_acquisition();

    for (int round = 0; round < 4; round++) begin
      int order = round % 4;
      $display("resets: both resets at minimum length from a random state, order %0d", order);
      busy_traffic(2 + round);
      clk_cycles(rng.range(300, 2500));
      if (rng.chance(50)) disp_start(EXPECT_EITHER, model.seq_base, -5, 20, 3);
      clk_cycles(rng.range(0, 200));
      #(rng.range(0, 40) * 0.5);
      case (order)
        0: fork
             core_reset_pulse(reset_length_ns());
             ring_reset_pulse(reset_length_ns());
           join
        1: begin
             fork
               ring_reset_pulse(reset_length_ns());
               begin
                 #(reset_length_ns() / 2.0);
                 core_reset_pulse(reset_length_ns());
               end
             join
           end
        2: begin
             fork
               core_reset_pulse(reset_length_ns());
               begin
                 #(reset_length_ns() / 3.0);
                 ring_reset_pulse(reset_length_ns());
               end
             join
           end
        default: begin
             fork
               ring_reset_pulse(reset_length_ns());
               begin
                 #(reset_length_ns() + ring_period_ns);
                 core_reset_pulse(reset_length_ns());
               end
             join
           end
      endcase
      mark_period = 0;
      run_off();
      model.core_reset();
      model.span_requests.delete();
      if (order != 3) begin
        init_shadow();
        ring_cycles(40);
        check_control_registers();
      end else begin
        ring_cycles(40);
        for (int a = REG_CONTROL; a <= REG_DISP_ROWS; a++) begin
          shadow_known[a] = 0;
          reg_read(a, value);
          shadow[a] = value;
          shadow_known[a] = 1;
          model.check(value == register_reset(a) || value == core_values.value[a] & register_mask(a),
                      $sformatf("register 0x%02h reads 0x%08h after a ring reset and a core reset", a, value));
          core_values.value[a] = value;
        end
        if (shadow[REG_CONTROL][0]) model.arm(core_values, 1, cycle, -1);
      end
      epoch_before = model.epoch;
      run_on();
      clk_cycles(600);
      run_off();
      read_status_all(last_status);
      if (!shadow[REG_CONTROL][0]) begin
        model.check(last_status[0][ST_RUNNING] == 0 && last_status[1] == 0 && last_status[5] == 0,
                    $sformatf("after both resets: STATUS 0x%08h WRITE_ROW %0d LAST_SEQ 0x%08h", last_status[0],
                              last_status[1], last_status[5]));
      end else begin
        wait_new_acquisition(epoch_before);
        clk_cycles(300);
        stop_acquisition();
      end
      for (int k = 0; k < 3; k++) ready_percent[k] = 80;
      w_stall_percent = 5;
    end
  endtask

  // ---------------------------------------------------------------------------
  // display_restart: a DISP_START while the last beat of a span waits at a held stream

  task automatic write_if_changed(int address, bit [31:0] value);
    if (shadow[address] != (value & register_mask(address))) reg_write(address, value);
  endtask

  function automatic bit [31:0] display_control();
    return shadow[REG_CONTROL] | 32'h2;
  endfunction

  // Send a span from the current registers and hold it at the pins. Then
  // write the second span's DISP_SEQ and DISP_OFFSET and its DISP_START, and
  // let the pins take release_beats beats from release_delay cycles after
  // that frame begins. The model decides from the pins whether the second
  // start is taken, and the records show what happened.
  task automatic restart_trial(int first_kind, int second_kind, int second_seq, int second_offset,
                               int release_delay, int release_beats, output int outcome, output bit restarted);
    int records = disp_tlasts;
    int first_beats = first_kind == EXPECT_ERROR ? 1 : int'(shadow[REG_DISP_COLUMNS][15:0]);
    longint from_cycle;
    longint to_cycle;

    // First span, held
    ready_hold[DISP] = 1;
    ready_allow[DISP] = 0;
    model.request_span(first_kind, 8'(shadow[REG_DISP_SEQ]), int'(shadow[REG_DISP_OFFSET]), first_beats,
                       core_values.disp_rows(), cycle);
    reg_write(REG_CONTROL, display_control());
    while (stream_tvalid[DISP] !== 1'b1) @(posedge clk);
    if (trace) $display("cycle %0d: first record at the pins", cycle);
    clk_cycles(60);
    write_if_changed(REG_DISP_SEQ, second_seq);
    write_if_changed(REG_DISP_OFFSET, second_offset);
    settle();

    // Second DISP_START, with beats taken around the time it reaches the core
    fork
      reg_write(REG_CONTROL, display_control());
      begin
        clk_cycles(release_delay);
        ready_allow[DISP] = release_beats;
      end
    join
    from_cycle = frame_byte5_cycle - 4;
    to_cycle = frame_byte5_cycle + write_latency_cycles();
    while (cycle <= to_cycle || ready_allow[DISP] > 0) @(posedge clk);
    outcome = model.display_start_outcome(from_cycle, to_cycle);
    if (trace) $display("cycle %0d: start reaches the core in cycles %0d to %0d, outcome %0d", cycle, from_cycle,
                        to_cycle, outcome);

    // Let a second span queue behind the held beats, then take everything
    clk_cycles(100);
    ready_hold[DISP] = 0;
    wait_streams_idle(80);
    restarted = disp_tlasts - records == 2;
    model.check(disp_tlasts - records == 1 || restarted,
                $sformatf("disp: %0d records for two DISP_STARTs", disp_tlasts - records));
    model.check(outcome != START_TAKEN || restarted,
                $sformatf("disp: a DISP_START while the pins held the last beat was ignored (release after %0d cycles)",
                          release_delay));
    model.check(outcome != START_IGNORED || !restarted,
                $sformatf("disp: a DISP_START while the decimator was busy was taken (release after %0d cycles)",
                          release_delay));
    if (restarted)
      model.request_span(second_kind, 8'(second_seq), second_offset, int'(shadow[REG_DISP_COLUMNS][15:0]),
                         core_values.disp_rows(), cycle, 0);
  endtask

  task automatic test_display_restart();
    int first;
    int seq;
    int missing;
    int outcome;
    bit restarted;
    int decided[2] = '{default: 0};
    int observed[2] = '{default: 0};
    cycle_limit = 200000;

    set_skews(0, 3);
    configure(32'h000A_0000, 1024, 2, 400, 8'h01, 8'h03);
    reg_write(REG_FLUSH_TIMEOUT, 30);
    reg_write(REG_DISP_ROWS, 2);
    start_acquisition();
    settle();
    seq = model.seq_base;
    missing = seq + 50;
    first = sample_ahead(0);
    mark_at[first + 100] = 2'b01;
    generate_samples(300);
    wait_rows(300);

    $display("display_restart: a span of one column held at the pins");
    reg_write(REG_DISP_SEQ, seq);
    reg_write(REG_DISP_OFFSET, -2);
    reg_write(REG_DISP_COLUMNS, 1);
    settle();
    restart_trial(EXPECT_SPAN, EXPECT_SPAN, seq, 7, 0, 0, outcome, restarted);
    model.check(outcome == START_TAKEN && restarted, "disp: no span after a held one-column span");

    $display("display_restart: an error record held at the pins");
    reg_write(REG_DISP_SEQ, missing);
    reg_write(REG_DISP_COLUMNS, 3);
    settle();
    restart_trial(EXPECT_ERROR, EXPECT_SPAN, seq, -4, 0, 0, outcome, restarted);
    model.check(outcome == START_TAKEN && restarted, "disp: no span after a held error record");

    $display("display_restart: an error record after the last beat of a span, held at the pins");
    restart_trial(EXPECT_SPAN, EXPECT_ERROR, missing, -4, 0, 2, outcome, restarted);
    model.check(outcome == START_TAKEN && restarted, "disp: no error record after a held span");

    // Take the two beats ahead of the last one at each cycle around the
    // DISP_START's arrival, so that the span's last beat reaches the output
    // registers before, while and after the start reaches the core
    $display("display_restart: the last beat passed on at each cycle around the start");
    reg_write(REG_DISP_SEQ, seq);
    settle();
    for (int delay = 0; delay <= 56; delay++) begin
      restart_trial(EXPECT_SPAN, EXPECT_SPAN, seq, delay % 2 ? -6 : 10, delay, 2, outcome, restarted);
      if (outcome != START_EITHER) decided[outcome]++;
      observed[restarted ? START_TAKEN : START_IGNORED]++;
      if (delay % 8 == 7) $display("display_restart: %0d of 57 starts", delay + 1);
    end
    $display("display_restart: %0d starts taken and %0d ignored, %0d and %0d of them decided by the pins",
             observed[START_TAKEN], observed[START_IGNORED], decided[START_TAKEN], decided[START_IGNORED]);
    model.check(decided[START_TAKEN] > 0 && decided[START_IGNORED] > 0,
                "display_restart: the starts did not fall on both sides of the last beat");

    stop_acquisition();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "ring": test_ring();
      "ring_reset": test_ring_reset();
      "masks": test_masks();
      "decimator": test_decimator();
      "overflow": test_overflow();
      "overwrite": test_overwrite();
      "windows": test_windows();
      "skew": test_skew();
      "flush": test_flush();
      "wready": test_wready();
      "resets": test_resets();
      "display_restart": test_display_restart();
      default: miss($sformatf("no test named %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Run control

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
    end
    model = new(seed);
    rng = new(longint'(seed) * 3 + 1);
    lane_rng = new(longint'(seed) * 5 + 2);
    ddr_rng = new(longint'(seed) * 7 + 3);
    sink_rng = new(longint'(seed) * 11 + 4);
    init_shadow();
    for (int lane = 0; lane < LANES; lane++) model.lane_last_sample[lane] = -1;
    $display("test %s, seed %0d, clk %0.2f ns", test_name, seed, period_ns);

    // Release both resets after power-up
    #(reset_length_ns() + 3.0);
    rst_n = 1;
    ring_rst_n = 1;
    ring_cycles(4);
    clk_cycles(4);

    run_test(test_name);
    finish_run();
  end

  task automatic finish_run();
    model.final_check();
    $display("FIGURE cycles %0d", cycle);
    $display("checks %0d, misses %0d, windows %0d (%0d cut), spans %0d (%0d cut, %0d error records)",
             model.checks, model.errors, model.windows_checked, model.cut_windows, model.spans_checked,
             model.cut_spans, model.error_records);
    $display("stream beats: meas %0d, host %0d, disp %0d; DDR: %0d AW, %0d beats written, %0d AR, %0d beats read",
             stream_beats[MEAS], stream_beats[HOST], stream_beats[DISP], ddr_aw_count, ddr_write_beats, ddr_ar_count,
             ddr_read_beats);
    if (model.errors == 0 && model.checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks missed in test %s", model.errors, test_name);
    end
    $finish;
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle == cycle_limit) begin
      miss($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_run();
    end
  end

endmodule
