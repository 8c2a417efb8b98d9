// Register ring node
module amf_ring_node
  import amf_pkg::*;
#(
  parameter logic [5:0] RING_ADDRESS = 6'd1
) (
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Ring bytes
  input  logic         in_valid,
  input  logic [7:0]   in_data,
  output logic         out_valid,
  output logic [7:0]   out_data,

  // Control transfer to the core
  output config_t      held_values,
  output logic         held_disp_start,
  output logic         held_clear,
  output logic         send_toggle,
  input  logic         core_ack,
  input  logic         core_ready,
  input  config_t      core_values,

  // Status transfer from the core
  input  logic [11:0]  status_flags,
  input  logic [31:0]  status_write_row,
  input  logic [31:0]  status_ack_row,
  input  logic [31:0]  status_overflow_rows,
  input  logic [31:0]  status_dropped,
  input  logic [8:0]   status_last_seq,
  input  logic [9:0]   status_fill,
  input  logic         status_toggle,
  output logic         status_ack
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

  localparam logic [31:0] ID_VALUE = 32'h414D_4601;

  logic        previous_valid;
  logic        dropped;
  logic        dropping;
  logic        frame_start;
  logic [2:0]  byte_count;
  logic [2:0]  byte_index;
  logic        hit;
  logic        frame_hit;
  logic        frame_read;
  logic [7:0]  reg_addr;
  logic [23:0] write_low;
  logic [23:0] read_high;
  logic [31:0] read_value;
  logic [31:0] write_value;
  logic        write_strobe;
  logic [7:0]  next_data;

  config_t     control;
  logic [15:1] written;
  logic [15:1] reg_write;
  logic [15:1] reg_reload;
  logic [15:1] reg_revert;
  logic        reloading;
  logic        confirming;
  logic [2:0]  confirm_left;
  logic        reload_capture;
  logic        reload_revert;

  logic        dirty;
  logic        pending_disp_start;
  logic        pending_clear;
  logic        ack_sync;
  logic        ready_sync;
  logic        busy;
  logic        send;
  logic        held_clk;

  logic        status_sync;
  logic        snapshot_take;
  logic        snapshot_clk;
  logic [11:0] snap_flags;
  logic [31:0] snap_write_row;
  logic [31:0] snap_ack_row;
  logic [31:0] snap_overflow_rows;
  logic [31:0] snap_dropped;
  logic [8:0]  snap_last_seq;
  logic [9:0]  snap_fill;

  // Find frame boundaries; the previous valid runs through reset, so that a frame
  // which began during reset is dropped whole and the next one is taken
  always_ff @(posedge ring_clk) begin
    previous_valid <= in_valid;
  end

  assign frame_start = in_valid & !previous_valid;
  assign byte_index = frame_start ? 3'd0 : byte_count;
  assign dropping = dropped & !frame_start;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b1;
      byte_count <= 3'd0;
    end else begin
      dropped <= dropping & in_valid;
      if (!in_valid) begin
        byte_count <= 3'd0;
      end else if (byte_index != 3'd6) begin
        byte_count <= byte_index + 3'd1;
      end
    end
  end

  // Decode the command byte
  assign hit = (in_data[5:0] == RING_ADDRESS) & !in_data[6];

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_hit <= 1'b0;
      frame_read <= 1'b0;
      reg_addr <= 8'd0;
      write_low <= 24'd0;
      read_high <= 24'd0;
    end else if (in_valid) begin
      case (byte_index)
        3'd0: begin
          frame_hit <= hit & !dropping;
          frame_read <= in_data[7];
        end
        3'd1: begin
          reg_addr <= in_data;
        end
        3'd2: begin
          write_low[7:0] <= in_data;
          read_high <= read_value[31:8];
        end
        3'd3: begin
          write_low[15:8] <= in_data;
          read_high <= {8'd0, read_high[23:8]};
        end
        3'd4: begin
          write_low[23:16] <= in_data;
          read_high <= {8'd0, read_high[23:8]};
        end
        default: begin
        end
      endcase
    end
  end

  // Replace the command and data bytes of a frame for this node
  always_comb begin
    next_data = in_data;
    if (in_valid && byte_index == 3'd0 && hit) begin
      next_data = in_data | 8'h40;
    end else if (in_valid && frame_hit && frame_read) begin
      if (byte_index == 3'd2) begin
        next_data = read_value[7:0];
      end else if (byte_index == 3'd3 || byte_index == 3'd4 || byte_index == 3'd5) begin
        next_data = read_high[7:0];
      end
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= in_valid & !dropping;
      out_data <= dropping ? 8'd0 : next_data;
    end
  end

  // Read any register, control values as written
  always_comb begin
    case (reg_addr)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = {31'd0, control.run};
      8'h02: read_value = {8'd0, control.lane_delay};
      8'h03: read_value = {20'd0, control.skew_limit, 5'd0, control.trigger_lane};
      8'h04: read_value = {23'd0, control.watermark};
      8'h05: read_value = {control.ring_base, 9'd0};
      8'h06: read_value = {8'd0, control.ring_rows, 4'd0};
      8'h07: read_value = {16'd0, control.pre_rows};
      8'h08: read_value = {16'd0, control.post_rows};
      8'h09: read_value = {16'd0, control.host_mask, control.meas_mask};
      8'h0A: read_value = {20'd0, control.disp_burst, control.host_burst, control.meas_burst};
      8'h0B: read_value = {16'd0, control.flush_timeout};
      8'h0C: read_value = {24'd0, control.disp_seq};
      8'h0D: read_value = control.disp_offset;
      8'h0E: read_value = {16'd0, control.disp_columns};
      8'h0F: read_value = {16'd0, control.disp_rows};
      8'h10: read_value = {19'd0, snap_flags[11:7], 1'b0, snap_flags[6:0]};
      8'h11: read_value = snap_write_row;
      8'h12: read_value = snap_ack_row;
      8'h13: read_value = snap_overflow_rows;
      8'h14: read_value = snap_dropped;
      8'h15: read_value = {23'd0, snap_last_seq};
      8'h16: read_value = {22'd0, snap_fill};
      default: read_value = 32'd0;
    endcase
  end

  // Take a write when byte 5 passes
  assign write_strobe = in_valid & (byte_index == 3'd5) & frame_hit & !frame_read;
  assign write_value = {in_data, write_low};

  always_comb begin
    for (int k = 1; k < 16; k++) begin
      reg_write[k] = write_strobe & (reg_addr == 8'(k));
      reg_reload[k] = reload_capture & !written[k];
      reg_revert[k] = reload_revert & !written[k];
    end
  end

  // Control registers
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= CONTROL_RESET;
    end else begin
      if (reg_write[1]) begin
        control.run <= write_value[0];
      end else if (reg_reload[1]) begin
        control.run <= core_values.run;
      end else if (reg_revert[1]) begin
        control.run <= CONTROL_RESET.run;
      end

      if (reg_write[2]) begin
        control.lane_delay <= write_value[23:0];
      end else if (reg_reload[2]) begin
        control.lane_delay <= core_values.lane_delay;
      end else if (reg_revert[2]) begin
        control.lane_delay <= CONTROL_RESET.lane_delay;
      end

      if (reg_write[3]) begin
        control.trigger_lane <= write_value[2:0];
        control.skew_limit <= write_value[11:8];
      end else if (reg_reload[3]) begin
        control.trigger_lane <= core_values.trigger_lane;
        control.skew_limit <= core_values.skew_limit;
      end else if (reg_revert[3]) begin
        control.trigger_lane <= CONTROL_RESET.trigger_lane;
        control.skew_limit <= CONTROL_RESET.skew_limit;
      end

      if (reg_write[4]) begin
        control.watermark <= write_value[8:0];
      end else if (reg_reload[4]) begin
        control.watermark <= core_values.watermark;
      end else if (reg_revert[4]) begin
        control.watermark <= CONTROL_RESET.watermark;
      end

      if (reg_write[5]) begin
        control.ring_base <= write_value[31:9];
      end else if (reg_reload[5]) begin
        control.ring_base <= core_values.ring_base;
      end else if (reg_revert[5]) begin
        control.ring_base <= CONTROL_RESET.ring_base;
      end

      if (reg_write[6]) begin
        control.ring_rows <= write_value[23:4];
      end else if (reg_reload[6]) begin
        control.ring_rows <= core_values.ring_rows;
      end else if (reg_revert[6]) begin
        control.ring_rows <= CONTROL_RESET.ring_rows;
      end

      if (reg_write[7]) begin
        control.pre_rows <= write_value[15:0];
      end else if (reg_reload[7]) begin
        control.pre_rows <= core_values.pre_rows;
      end else if (reg_revert[7]) begin
        control.pre_rows <= CONTROL_RESET.pre_rows;
      end

      if (reg_write[8]) begin
        control.post_rows <= write_value[15:0];
      end else if (reg_reload[8]) begin
        control.post_rows <= core_values.post_rows;
      end else if (reg_revert[8]) begin
        control.post_rows <= CONTROL_RESET.post_rows;
      end

      if (reg_write[9]) begin
        control.meas_mask <= write_value[7:0];
        control.host_mask <= write_value[15:8];
      end else if (reg_reload[9]) begin
        control.meas_mask <= core_values.meas_mask;
        control.host_mask <= core_values.host_mask;
      end else if (reg_revert[9]) begin
        control.meas_mask <= CONTROL_RESET.meas_mask;
        control.host_mask <= CONTROL_RESET.host_mask;
      end

      if (reg_write[10]) begin
        control.meas_burst <= write_value[3:0];
        control.host_burst <= write_value[7:4];
        control.disp_burst <= write_value[11:8];
      end else if (reg_reload[10]) begin
        control.meas_burst <= core_values.meas_burst;
        control.host_burst <= core_values.host_burst;
        control.disp_burst <= core_values.disp_burst;
      end else if (reg_revert[10]) begin
        control.meas_burst <= CONTROL_RESET.meas_burst;
        control.host_burst <= CONTROL_RESET.host_burst;
        control.disp_burst <= CONTROL_RESET.disp_burst;
      end

      if (reg_write[11]) begin
        control.flush_timeout <= write_value[15:0];
      end else if (reg_reload[11]) begin
        control.flush_timeout <= core_values.flush_timeout;
      end else if (reg_revert[11]) begin
        control.flush_timeout <= CONTROL_RESET.flush_timeout;
      end

      if (reg_write[12]) begin
        control.disp_seq <= write_value[7:0];
      end else if (reg_reload[12]) begin
        control.disp_seq <= core_values.disp_seq;
      end else if (reg_revert[12]) begin
        control.disp_seq <= CONTROL_RESET.disp_seq;
      end

      if (reg_write[13]) begin
        control.disp_offset <= write_value;
      end else if (reg_reload[13]) begin
        control.disp_offset <= core_values.disp_offset;
      end else if (reg_revert[13]) begin
        control.disp_offset <= CONTROL_RESET.disp_offset;
      end

      if (reg_write[14]) begin
        control.disp_columns <= write_value[15:0];
      end else if (reg_reload[14]) begin
        control.disp_columns <= core_values.disp_columns;
      end else if (reg_revert[14]) begin
        control.disp_columns <= CONTROL_RESET.disp_columns;
      end

      if (reg_write[15]) begin
        control.disp_rows <= write_value[15:0];
      end else if (reg_reload[15]) begin
        control.disp_rows <= core_values.disp_rows;
      end else if (reg_revert[15]) begin
        control.disp_rows <= CONTROL_RESET.disp_rows;
      end
    end
  end

  // Reload from the core after a ring reset, skipping registers written since
  amf_sync u_ready_sync (
    .clk      (ring_clk),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  assign reload_capture = reloading & !confirming & ready_sync;
  assign reload_revert = reloading & !ready_sync & confirming;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      reloading <= 1'b1;
      confirming <= 1'b0;
      confirm_left <= 3'd0;
      written <= '0;
    end else begin
      written <= written | reg_write;
      if (reloading) begin
        if (!ready_sync) begin
          reloading <= 1'b0;
          confirming <= 1'b0;
        end else if (!confirming) begin
          confirming <= 1'b1;
          confirm_left <= 3'd4;
        end else if (confirm_left == 3'd1) begin
          reloading <= 1'b0;
          confirming <= 1'b0;
        end else begin
          confirm_left <= confirm_left - 3'd1;
        end
      end
    end
  end

  // Send the registers to the core whenever they differ from what it holds
  amf_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  assign busy = send_toggle ^ ack_sync;
  assign send = dirty & !busy & ready_sync & !reloading;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 1'b0;
      pending_disp_start <= 1'b0;
      pending_clear <= 1'b0;
      send_toggle <= 1'b0;
    end else begin
      dirty <= (|reg_write) | (dirty & !send) | !ready_sync;
      if (send) begin
        send_toggle <= !send_toggle;
      end
      if (reg_write[1]) begin
        pending_disp_start <= write_value[1] | (pending_disp_start & !send);
        pending_clear <= write_value[2] | (pending_clear & !send);
      end else if (send) begin
        pending_disp_start <= 1'b0;
        pending_clear <= 1'b0;
      end
    end
  end

  // Hold the bus steady until the core acknowledges it
  amf_clock_gate u_held_gate (
    .clk       (ring_clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_values <= CONTROL_RESET;
      held_disp_start <= 1'b0;
      held_clear <= 1'b0;
    end else begin
      held_values <= control;
      held_disp_start <= pending_disp_start;
      held_clear <= pending_clear;
    end
  end

  // Refresh the status snapshots on each toggle from the core
  amf_sync u_status_sync (
    .clk      (ring_clk),
    .async_in (status_toggle),
    .sync_out (status_sync)
  );

  assign snapshot_take = status_sync ^ status_ack;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_sync;
    end
  end

  amf_clock_gate u_snapshot_gate (
    .clk       (ring_clk),
    .enable    (snapshot_take),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_flags <= 12'd0;
      snap_write_row <= 32'd0;
      snap_ack_row <= 32'd0;
      snap_overflow_rows <= 32'd0;
      snap_dropped <= 32'd0;
      snap_last_seq <= 9'd0;
      snap_fill <= 10'd0;
    end else begin
      snap_flags <= status_flags;
      snap_write_row <= status_write_row;
      snap_ack_row <= status_ack_row;
      snap_overflow_rows <= status_overflow_rows;
      snap_dropped <= status_dropped;
      snap_last_seq <= status_last_seq;
      snap_fill <= status_fill;
    end
  end

endmodule
