// Shared types and sizes
package amf_pkg;

  localparam int LANES = 8;
  localparam int FIFO_ROWS = 512;
  localparam int ROW_BITS = 256;
  localparam int LANE_BITS = 32;

  // Control values as the core uses them
  typedef struct packed {
    logic        run;
    logic [23:0] lane_delay;
    logic [2:0]  trigger_lane;
    logic [3:0]  skew_limit;
    logic [8:0]  watermark;
    logic [31:9] ring_base;
    logic [23:4] ring_rows;
    logic [15:0] pre_rows;
    logic [15:0] post_rows;
    logic [7:0]  meas_mask;
    logic [7:0]  host_mask;
    logic [3:0]  meas_burst;
    logic [3:0]  host_burst;
    logic [3:0]  disp_burst;
    logic [15:0] flush_timeout;
    logic [7:0]  disp_seq;
    logic [31:0] disp_offset;
    logic [15:0] disp_columns;
    logic [15:0] disp_rows;
  } config_t;

  // Status from the DDR side and readers
  typedef struct packed {
    logic [31:0] ack_row;
    logic [4:0]  table_used;
    logic [31:0] dropped_triggers;
    logic        trigger_dropped;
    logic [7:0]  last_seq;
    logic        seq_valid;
    logic        disp_error;
    logic        axi_error;
    logic        idle;
  } read_status_t;

endpackage
