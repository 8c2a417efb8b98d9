// Acquisition memory front end
module amf #(
  parameter int SEG_ENTRIES = 16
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

  // Drain, port and arbiter

  // Trigger table and readers

endmodule
