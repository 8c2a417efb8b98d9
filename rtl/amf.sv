// Acquisition memory front end
module amf #(
  parameter int SEG_ENTRIES = 8
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Acquisition streams
  input  logic [7:0]   acq_valid,
  input  logic [255:0] acq_data,
  input  logic [15:0]  acq_mark,

  // AXI4 manager
  output logic [1:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [1:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [1:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Measurement stream
  output logic [255:0] meas_tdata,
  output logic [31:0]  meas_tkeep,
  output logic         meas_tlast,
  output logic [31:0]  meas_tuser,
  output logic         meas_tvalid,
  input  logic         meas_tready,

  // Host stream
  output logic [255:0] host_tdata,
  output logic [31:0]  host_tkeep,
  output logic         host_tlast,
  output logic [31:0]  host_tuser,
  output logic         host_tvalid,
  input  logic         host_tready,

  // Display stream
  output logic [255:0] disp_tdata,
  output logic [31:0]  disp_tkeep,
  output logic         disp_tlast,
  output logic [31:0]  disp_tuser,
  output logic         disp_tvalid,
  input  logic         disp_tready,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  import amf_pkg::*;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Core reset, synchronized
  logic core_rst_n;

  // Control values and actions
  config_t cfg;
  logic    disp_start;
  logic    status_clear;

  // Acquisition state
  logic        acq_start;
  logic        acq_running;
  logic        acq_stopped;
  logic [31:0] wr_row;
  logic [9:0]  fill;
  logic        trig_valid;
  logic [31:0] trig_row;
  logic        trig_sample;

  // FIFO read port
  logic [7:0]   fifo_rd_en;
  logic [71:0]  fifo_rd_addr;
  logic [255:0] fifo_rd_data;

  // Drain progress and read-side status
  logic [31:0]  rd_row;
  read_status_t read_status;

  // Reader requests, index 0 meas, 1 host, 2 disp
  logic [2:0]       req_valid;
  logic [2:0][3:0]  req_rows;
  logic [2:0][31:0] req_addr;
  logic [2:0]       req_overwrite;
  logic [2:0][23:0] req_backlog;
  logic [2:0]       req_wait_drain;
  logic [2:0]       req_grant;
  logic [2:0]       req_clear;

  // Outstanding reads
  logic [2:0]       read_busy;
  logic [2:0][31:0] read_oldest_row;

  // Read return
  logic [2:0]       ret_valid;
  logic [255:0]     ret_data;

  // Drain pointers
  logic [31:0] ack_row;
  logic [31:0] aw_end_row;
  logic        aw_pend_valid;
  logic [31:0] aw_pend_row;
  logic [4:0]  aw_pend_rows;

  // Acquisition, FIFO and registers
  logic ring_node_rst_n;

  logic                       lane_clear;
  logic                       lane_capture;
  logic                       start_now;
  logic                       any_front;
  logic                       fifo_room;
  logic [31:0]                decisions;
  logic [2:0]                 trigger_lane;
  logic                       lane_align;
  logic [8:0]                 align_slot;
  logic [LANES-1:0]           word_valid;
  logic [LANES-1:0]           front_take;
  logic [LANES-1:0]           skew_over;
  logic [LANES-1:0][8:0]      write_slot;
  logic [LANES-1:0]           mem_write_en;
  logic [LANES-1:0][8:0]      mem_write_addr;
  logic [LANES-1:0][31:0]     mem_write_data;
  logic [LANES-1:0][1:0]      mem_write_marks;

  logic        acq_stopping;
  logic        lane_fault;
  logic        fifo_overflow;
  logic [31:0] overflow_rows;

  config_t     held_values;
  logic        held_disp_start;
  logic        held_clear;
  logic        send_toggle;
  logic        core_ack;
  logic        core_ready;
  config_t     core_values;
  logic [11:0] status_flags;
  logic [31:0] status_write_row;
  logic [31:0] status_ack_row;
  logic [31:0] status_overflow_rows;
  logic [31:0] status_dropped;
  logic [8:0]  status_last_seq;
  logic [9:0]  status_fill;
  logic        status_toggle;
  logic        status_ack;

  amf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  amf_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_node_rst_n)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    amf_lane_writer #(
      .LANE (i)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .pin_valid      (acq_valid[i]),
      .pin_data       (acq_data[32*i +: 32]),
      .pin_mark       (acq_mark[2*i +: 2]),
      .clear          (lane_clear),
      .capture        (lane_capture),
      .start_now      (start_now),
      .any_front      (any_front),
      .room           (fifo_room),
      .decisions      (decisions),
      .lane_delay     (cfg.lane_delay),
      .trigger_lane   (trigger_lane),
      .skew_limit     (cfg.skew_limit),
      .align          (lane_align),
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

  amf_fifo_ctrl u_fifo_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .status_clear    (status_clear),
    .rd_row          (rd_row),
    .read_idle       (read_status.idle),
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
    .room            (fifo_room),
    .decisions       (decisions),
    .trigger_lane    (trigger_lane),
    .align           (lane_align),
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
    .overflow        (fifo_overflow),
    .overflow_rows   (overflow_rows)
  );

  amf_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .scan_en              (scan_en),
    .held_values          (held_values),
    .held_disp_start      (held_disp_start),
    .held_clear           (held_clear),
    .send_toggle          (send_toggle),
    .core_ack             (core_ack),
    .core_ready           (core_ready),
    .core_values          (core_values),
    .cfg                  (cfg),
    .disp_start           (disp_start),
    .status_clear         (status_clear),
    .acq_start            (acq_start),
    .acq_running          (acq_running),
    .acq_stopping         (acq_stopping),
    .lane_fault           (lane_fault),
    .overflow             (fifo_overflow),
    .wr_row               (wr_row),
    .overflow_rows        (overflow_rows),
    .fill                 (fill),
    .read_status          (read_status),
    .status_flags         (status_flags),
    .status_write_row     (status_write_row),
    .status_ack_row       (status_ack_row),
    .status_overflow_rows (status_overflow_rows),
    .status_dropped       (status_dropped),
    .status_last_seq      (status_last_seq),
    .status_fill          (status_fill),
    .status_toggle        (status_toggle),
    .status_ack           (status_ack)
  );

  amf_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .rst_n                (ring_node_rst_n),
    .scan_en              (scan_en),
    .in_valid             (ring_in_valid),
    .in_data              (ring_in_data),
    .out_valid            (ring_out_valid),
    .out_data             (ring_out_data),
    .held_values          (held_values),
    .held_disp_start      (held_disp_start),
    .held_clear           (held_clear),
    .send_toggle          (send_toggle),
    .core_ack             (core_ack),
    .core_ready           (core_ready),
    .core_values          (core_values),
    .status_flags         (status_flags),
    .status_write_row     (status_write_row),
    .status_ack_row       (status_ack_row),
    .status_overflow_rows (status_overflow_rows),
    .status_dropped       (status_dropped),
    .status_last_seq      (status_last_seq),
    .status_fill          (status_fill),
    .status_toggle        (status_toggle),
    .status_ack           (status_ack)
  );


  // Drain, port and arbiter
  logic         drain_req;
  logic         drain_grant;
  logic         aw_free;
  logic         ar_free;
  logic [31:0]  aw_addr;
  logic [3:0]   aw_len;
  logic         w_push;
  logic [255:0] w_row;
  logic         w_last;
  logic         w_pop;
  logic         b_done;
  logic         drain_idle;
  logic         port_idle;
  logic         axi_error;
  logic         read_side_idle;

  amf_drain u_drain (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .acq_start       (acq_start),
    .acq_stopped     (acq_stopped),
    .wr_row          (wr_row),
    .ring_base       (cfg.ring_base),
    .ring_rows       (cfg.ring_rows),
    .flush_timeout   (cfg.flush_timeout),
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
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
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
    .rst_n           (core_rst_n),
    .fill            (fill),
    .watermark       (cfg.watermark),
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

  // Fixed AXI fields
  assign m_axi_awid = 2'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wstrb = '1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // DDR side of the read status
  // read_side_idle is driven with the trigger table and readers below.
  assign read_status.ack_row = ack_row;
  assign read_status.axi_error = axi_error;
  assign read_status.idle = drain_idle & port_idle & read_side_idle;

  // Trigger table and readers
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
  logic [2:0]       reader_idle;

  amf_seg_table #(
    .ENTRIES (SEG_ENTRIES)
  ) u_seg_table (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .acq_start        (acq_start),
    .status_clear     (status_clear),
    .wr_row           (wr_row),
    .trig_valid       (trig_valid),
    .trig_row         (trig_row),
    .trig_sample      (trig_sample),
    .pre_rows         (cfg.pre_rows),
    .post_rows        (cfg.post_rows),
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
    .table_used       (read_status.table_used),
    .dropped_triggers (read_status.dropped_triggers),
    .trigger_dropped  (read_status.trigger_dropped),
    .last_seq         (read_status.last_seq),
    .seq_valid        (read_status.seq_valid)
  );

  amf_seg_reader u_meas (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .acq_start       (acq_start),
    .acq_stopped     (acq_stopped),
    .wr_row          (wr_row),
    .ring_base       (cfg.ring_base),
    .ring_rows       (cfg.ring_rows),
    .mask            (cfg.meas_mask),
    .burst_limit     (cfg.meas_burst),
    .entry_valid     (entry_valid[0]),
    .entry_index     (entry_index[0]),
    .entry_row       (entry_row[0]),
    .entry_sample    (entry_sample[0]),
    .entry_pre       (entry_pre[0]),
    .entry_pre_cut   (entry_pre_cut[0]),
    .entry_post      (entry_post[0]),
    .entry_seq       (entry_seq[0]),
    .entry_close     (entry_close[0]),
    .ack_row         (ack_row),
    .aw_end_row      (aw_end_row),
    .aw_pend_valid   (aw_pend_valid),
    .aw_pend_row     (aw_pend_row),
    .aw_pend_rows    (aw_pend_rows),
    .req_valid       (req_valid[0]),
    .req_rows        (req_rows[0]),
    .req_addr        (req_addr[0]),
    .req_backlog     (req_backlog[0]),
    .req_overwrite   (req_overwrite[0]),
    .req_wait_drain  (req_wait_drain[0]),
    .req_grant       (req_grant[0]),
    .req_clear       (req_clear[0]),
    .read_busy       (read_busy[0]),
    .read_oldest_row (read_oldest_row[0]),
    .ret_valid       (ret_valid[0]),
    .ret_data        (ret_data),
    .tdata           (meas_tdata),
    .tkeep           (meas_tkeep),
    .tlast           (meas_tlast),
    .tuser           (meas_tuser),
    .tvalid          (meas_tvalid),
    .tready          (meas_tready),
    .idle            (reader_idle[0])
  );

  amf_seg_reader u_host (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .acq_start       (acq_start),
    .acq_stopped     (acq_stopped),
    .wr_row          (wr_row),
    .ring_base       (cfg.ring_base),
    .ring_rows       (cfg.ring_rows),
    .mask            (cfg.host_mask),
    .burst_limit     (cfg.host_burst),
    .entry_valid     (entry_valid[1]),
    .entry_index     (entry_index[1]),
    .entry_row       (entry_row[1]),
    .entry_sample    (entry_sample[1]),
    .entry_pre       (entry_pre[1]),
    .entry_pre_cut   (entry_pre_cut[1]),
    .entry_post      (entry_post[1]),
    .entry_seq       (entry_seq[1]),
    .entry_close     (entry_close[1]),
    .ack_row         (ack_row),
    .aw_end_row      (aw_end_row),
    .aw_pend_valid   (aw_pend_valid),
    .aw_pend_row     (aw_pend_row),
    .aw_pend_rows    (aw_pend_rows),
    .req_valid       (req_valid[1]),
    .req_rows        (req_rows[1]),
    .req_addr        (req_addr[1]),
    .req_backlog     (req_backlog[1]),
    .req_overwrite   (req_overwrite[1]),
    .req_wait_drain  (req_wait_drain[1]),
    .req_grant       (req_grant[1]),
    .req_clear       (req_clear[1]),
    .read_busy       (read_busy[1]),
    .read_oldest_row (read_oldest_row[1]),
    .ret_valid       (ret_valid[1]),
    .ret_data        (ret_data),
    .tdata           (host_tdata),
    .tkeep           (host_tkeep),
    .tlast           (host_tlast),
    .tuser           (host_tuser),
    .tvalid          (host_tvalid),
    .tready          (host_tready),
    .idle            (reader_idle[1])
  );

  amf_decimator u_disp (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .acq_start       (acq_start),
    .acq_stopped     (acq_stopped),
    .wr_row          (wr_row),
    .ring_base       (cfg.ring_base),
    .ring_rows       (cfg.ring_rows),
    .burst_limit     (cfg.disp_burst),
    .disp_start      (disp_start),
    .status_clear    (status_clear),
    .disp_seq        (cfg.disp_seq),
    .disp_offset     (cfg.disp_offset),
    .disp_columns    (cfg.disp_columns),
    .disp_rows       (cfg.disp_rows),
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
    .req_valid       (req_valid[2]),
    .req_rows        (req_rows[2]),
    .req_addr        (req_addr[2]),
    .req_backlog     (req_backlog[2]),
    .req_overwrite   (req_overwrite[2]),
    .req_wait_drain  (req_wait_drain[2]),
    .req_grant       (req_grant[2]),
    .req_clear       (req_clear[2]),
    .read_busy       (read_busy[2]),
    .read_oldest_row (read_oldest_row[2]),
    .ret_valid       (ret_valid[2]),
    .ret_data        (ret_data),
    .tdata           (disp_tdata),
    .tkeep           (disp_tkeep),
    .tlast           (disp_tlast),
    .tuser           (disp_tuser),
    .tvalid          (disp_tvalid),
    .tready          (disp_tready),
    .disp_error      (read_status.disp_error),
    .idle            (reader_idle[2])
  );

  // Table empty and every reader between windows
  assign read_side_idle = &reader_idle & (read_status.table_used == '0);

endmodule
