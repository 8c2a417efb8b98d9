// Core register block
module amf_regs
  import amf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  // Control transfer from the ring
  input  config_t      held_values,
  input  logic         held_disp_start,
  input  logic         held_clear,
  input  logic         send_toggle,
  output logic         core_ack,
  output logic         core_ready,
  output config_t      core_values,

  // Control values for the core
  output config_t      cfg,
  output logic         disp_start,
  output logic         status_clear,

  // Status sources
  input  logic         acq_start,
  input  logic         acq_running,
  input  logic         acq_stopping,
  input  logic         lane_fault,
  input  logic         overflow,
  input  logic [31:0]  wr_row,
  input  logic [31:0]  overflow_rows,
  input  logic [9:0]   fill,
  input  read_status_t read_status,

  // Status transfer to the ring
  output logic [11:0]  status_flags,
  output logic [31:0]  status_write_row,
  output logic [31:0]  status_ack_row,
  output logic [31:0]  status_overflow_rows,
  output logic [31:0]  status_dropped,
  output logic [8:0]   status_last_seq,
  output logic [9:0]   status_fill,
  output logic         status_toggle,
  input  logic         status_ack
);

  localparam config_t CONTROL_RESET = '{
    run:           1'b0,
    lane_delay:    24'd0,
    trigger_lane:  3'd0,
    skew_limit:    4'd4,
    watermark:     9'd256,
    ring_base:     23'd0,
    ring_rows:     20'd64,
    pre_rows:      16'd0,
    post_rows:     16'd0,
    meas_mask:     8'd0,
    host_mask:     8'd0,
    meas_burst:    4'd8,
    host_burst:    4'd8,
    disp_burst:    4'd8,
    flush_timeout: 16'd256,
    disp_seq:      8'd0,
    disp_offset:   32'd0,
    disp_columns:  16'd0,
    disp_rows:     16'd1
  };

  logic        toggle_sync;
  logic        toggle_seen;
  logic [1:0]  settle;
  logic        tracking;
  logic        capture;
  logic        pending;
  logic [1:0]  wait_left;
  logic        commit;
  logic        staging_clk;
  logic        commit_clk;
  logic        clear_pulse;

  config_t     staging;
  logic        staging_disp_start;
  logic        staging_clear;
  config_t     normalized;

  logic        raw_skew_limit;
  logic [5:0]  raw_watermark;
  logic [6:4]  raw_ring_rows;
  logic [2:0]  raw_meas_burst;
  logic [2:0]  raw_host_burst;
  logic [2:0]  raw_disp_burst;
  logic        raw_flush_timeout;
  logic        raw_disp_rows;

  logic        ring_rst_sync_n;
  logic        core_rst_sync_n;

  logic        status_ack_sync;
  logic [1:0]  announce_left;
  logic        status_idle;
  logic        status_load;
  logic        status_clk;

  // Clamp a burst limit to 1..8
  function automatic logic [3:0] burst_limit(input logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end
    if (value > 4'd8) begin
      return 4'd8;
    end
    return value;
  endfunction

  // Let the toggle settle after a core reset before taking transfers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
      core_ready <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      core_ready <= (settle == 2'd3);
    end
  end

  amf_sync u_toggle_sync (
    .clk      (clk),
    .async_in (send_toggle),
    .sync_out (toggle_sync)
  );

  // Both resets may assert at any moment. The handshakes use copies whose
  // assertion is synchronized too, so that a reset only acts on them at a
  // clock edge and never reaches a clock gate enable or an action flop
  // between edges.
  amf_sync u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_sync_n)
  );

  amf_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_sync_n)
  );

  // Follow the toggle without taking a transfer while either side is settling or the ring is in reset
  assign tracking = !core_ready | !ring_rst_sync_n;
  assign capture = !tracking & !pending & (toggle_sync ^ toggle_seen);
  assign commit = pending & (wait_left == 2'd1) & ring_rst_sync_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      pending <= 1'b0;
      wait_left <= 2'd0;
      core_ack <= 1'b0;
    end else begin
      if (tracking || capture) begin
        toggle_seen <= toggle_sync;
      end
      if (!ring_rst_sync_n) begin
        pending <= 1'b0;
      end else if (capture) begin
        pending <= 1'b1;
        wait_left <= 2'd3;
      end else if (pending) begin
        wait_left <= wait_left - 2'd1;
        if (wait_left == 2'd1) begin
          pending <= 1'b0;
        end
      end
      if (!pending) begin
        core_ack <= toggle_seen;
      end
    end
  end

  // Stage the held bus; a ring reset in the next three cycles discards it
  amf_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= held_values;
    staging_disp_start <= held_disp_start;
    staging_clear <= held_clear;
  end

  // Normalize the staged values
  always_comb begin
    normalized = staging;
    if (staging.skew_limit == 4'd0) begin
      normalized.skew_limit = 4'd1;
    end
    if (staging.watermark < 9'd16) begin
      normalized.watermark = 9'd16;
    end else if (staging.watermark > 9'd448) begin
      normalized.watermark = 9'd448;
    end
    if (staging.ring_rows < 20'd4) begin
      normalized.ring_rows = 20'd4;
    end
    normalized.meas_burst = burst_limit(staging.meas_burst);
    normalized.host_burst = burst_limit(staging.host_burst);
    normalized.disp_burst = burst_limit(staging.disp_burst);
    if (staging.flush_timeout == 16'd0) begin
      normalized.flush_timeout = 16'd1;
    end
    if (staging.disp_rows == 16'd0) begin
      normalized.disp_rows = 16'd1;
    end
  end

  // Commit the values the core runs on, and keep the written form of the bits that
  // normalizing can change, for the reload
  amf_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= CONTROL_RESET;
      raw_skew_limit <= CONTROL_RESET.skew_limit[0];
      raw_watermark <= CONTROL_RESET.watermark[5:0];
      raw_ring_rows <= CONTROL_RESET.ring_rows[6:4];
      raw_meas_burst <= CONTROL_RESET.meas_burst[2:0];
      raw_host_burst <= CONTROL_RESET.host_burst[2:0];
      raw_disp_burst <= CONTROL_RESET.disp_burst[2:0];
      raw_flush_timeout <= CONTROL_RESET.flush_timeout[0];
      raw_disp_rows <= CONTROL_RESET.disp_rows[0];
    end else begin
      cfg <= normalized;
      raw_skew_limit <= staging.skew_limit[0];
      raw_watermark <= staging.watermark[5:0];
      raw_ring_rows <= staging.ring_rows[6:4];
      raw_meas_burst <= staging.meas_burst[2:0];
      raw_host_burst <= staging.host_burst[2:0];
      raw_disp_burst <= staging.disp_burst[2:0];
      raw_flush_timeout <= staging.flush_timeout[0];
      raw_disp_rows <= staging.disp_rows[0];
    end
  end

  always_comb begin
    core_values = cfg;
    core_values.skew_limit[0] = raw_skew_limit;
    core_values.watermark[5:0] = raw_watermark;
    core_values.ring_rows[6:4] = raw_ring_rows;
    core_values.meas_burst[2:0] = raw_meas_burst;
    core_values.host_burst[2:0] = raw_host_burst;
    core_values.disp_burst[2:0] = raw_disp_burst;
    core_values.flush_timeout[0] = raw_flush_timeout;
    core_values.disp_rows[0] = raw_disp_rows;
  end

  // Deliver the actions once, with the transfer that carried them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_start <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      disp_start <= commit & staging_disp_start;
      clear_pulse <= commit & staging_clear;
    end
  end

  assign status_clear = clear_pulse | acq_start;

  // Offer a new status set each time the ring has taken the last one
  amf_sync u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  assign status_idle = (status_ack_sync == status_toggle) & (announce_left == 2'd0);
  assign status_load = status_idle & core_rst_sync_n & ring_rst_sync_n;

  // Announce a loaded set three cycles after loading it, unless the core reset
  // has been seen by then. The sources clear as soon as the core reset asserts,
  // and its synchronized copy can take until the third edge to fall, so a set
  // that may hold cleared values is never announced. A core reset leaves the
  // toggle as it is, and the ring reset, which also clears the ring's
  // acknowledgement, starts both sides again at 0.
  always_ff @(posedge clk) begin
    if (!ring_rst_sync_n) begin
      status_toggle <= 1'b0;
      announce_left <= 2'd0;
    end else if (!core_rst_sync_n) begin
      announce_left <= 2'd0;
    end else if (status_load) begin
      announce_left <= 2'd3;
    end else if (announce_left != 2'd0) begin
      announce_left <= announce_left - 2'd1;
      if (announce_left == 2'd1) begin
        status_toggle <= !status_toggle;
      end
    end
  end

  amf_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_load),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  // The status bus has no reset and loads only while the handshake is idle, so
  // it holds still from its announcement until the ring has taken it
  always_ff @(posedge status_clk) begin
    status_flags <= {read_status.table_used, read_status.axi_error, acq_stopping,
                     read_status.disp_error, read_status.trigger_dropped, overflow, lane_fault,
                     acq_running};
    status_write_row <= wr_row;
    status_ack_row <= read_status.ack_row;
    status_overflow_rows <= overflow_rows;
    status_dropped <= read_status.dropped_triggers;
    status_last_seq <= {read_status.seq_valid, read_status.last_seq};
    status_fill <= fill;
  end

endmodule
