// Register ring and core register testbench
`timescale 1ns / 1ps

module ring_tb;
  import amf_pkg::*;

  localparam realtime CLK_HALF = 6.0;
  localparam realtime RING_HALF = 20.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  logic        core_rst_n;
  logic        ring_node_rst_n;
  logic        ring_rst_core_n;

  config_t     held_values;
  logic        held_disp_start;
  logic        held_clear;
  logic        send_toggle;
  logic        core_ack;
  logic        core_ready;
  config_t     core_values;
  config_t     cfg;
  logic        disp_start;
  logic        status_clear;

  logic        acq_start = 1'b0;
  logic        acq_running = 1'b0;
  logic        acq_stopping = 1'b0;
  logic        lane_fault = 1'b0;
  logic        overflow = 1'b0;
  logic [31:0] wr_row = 32'd0;
  logic [31:0] overflow_rows = 32'd0;
  logic [9:0]  fill = 10'd0;
  read_status_t read_status = '0;

  logic [11:0] status_flags;
  logic [31:0] status_write_row;
  logic [31:0] status_ack_row;
  logic [31:0] status_overflow_rows;
  logic [31:0] status_dropped;
  logic [8:0]  status_last_seq;
  logic [9:0]  status_fill;
  logic        status_toggle;
  logic        status_ack;

  // The ring clock runs from its own phase
  initial begin
    #3.7;
    forever #RING_HALF ring_clk = !ring_clk;
  end

  always #CLK_HALF clk = !clk;

  amf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  amf_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (1'b0),
    .rst_out_n (ring_node_rst_n)
  );

  amf_reset_sync u_ring_reset_core (
    .clk       (clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (1'b0),
    .rst_out_n (ring_rst_core_n)
  );

  amf_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ring_rst_n           (ring_rst_core_n),
    .scan_en              (1'b0),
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
    .overflow             (overflow),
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

  amf_ring_node u_node (
    .ring_clk             (ring_clk),
    .rst_n                (ring_node_rst_n),
    .scan_en              (1'b0),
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

  int errors = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // Register map as the interface specification gives it
  function automatic config_t reset_values();
    config_t value;
    value = '0;
    value.skew_limit = 4'd4;
    value.watermark = 9'd256;
    value.ring_rows = 20'd64;
    value.meas_burst = 4'd8;
    value.host_burst = 4'd8;
    value.disp_burst = 4'd8;
    value.flush_timeout = 16'd256;
    value.disp_rows = 16'd1;
    return value;
  endfunction

  function automatic config_t apply_write(input config_t value, input int address, input logic [31:0] data);
    case (address)
      1: value.run = data[0];
      2: value.lane_delay = data[23:0];
      3: begin
        value.trigger_lane = data[2:0];
        value.skew_limit = data[11:8];
      end
      4: value.watermark = data[8:0];
      5: value.ring_base = data[31:9];
      6: value.ring_rows = data[23:4];
      7: value.pre_rows = data[15:0];
      8: value.post_rows = data[15:0];
      9: begin
        value.meas_mask = data[7:0];
        value.host_mask = data[15:8];
      end
      10: begin
        value.meas_burst = data[3:0];
        value.host_burst = data[7:4];
        value.disp_burst = data[11:8];
      end
      11: value.flush_timeout = data[15:0];
      12: value.disp_seq = data[7:0];
      13: value.disp_offset = data;
      14: value.disp_columns = data[15:0];
      15: value.disp_rows = data[15:0];
      default: begin
      end
    endcase
    return value;
  endfunction

  function automatic logic [31:0] readback(input config_t value, input int address);
    case (address)
      0: return 32'h414D4601;
      1: return {31'd0, value.run};
      2: return {8'd0, value.lane_delay};
      3: return {20'd0, value.skew_limit, 5'd0, value.trigger_lane};
      4: return {23'd0, value.watermark};
      5: return {value.ring_base, 9'd0};
      6: return {8'd0, value.ring_rows, 4'd0};
      7: return {16'd0, value.pre_rows};
      8: return {16'd0, value.post_rows};
      9: return {16'd0, value.host_mask, value.meas_mask};
      10: return {20'd0, value.disp_burst, value.host_burst, value.meas_burst};
      11: return {16'd0, value.flush_timeout};
      12: return {24'd0, value.disp_seq};
      13: return value.disp_offset;
      14: return {16'd0, value.disp_columns};
      15: return {16'd0, value.disp_rows};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [3:0] burst_expected(input logic [3:0] value);
    if (value == 0) return 4'd1;
    if (value > 8) return 4'd8;
    return value;
  endfunction

  function automatic config_t normalize(input config_t value);
    config_t result;
    result = value;
    if (value.skew_limit == 0) result.skew_limit = 4'd1;
    if (value.watermark < 16) result.watermark = 9'd16;
    if (value.watermark > 448) result.watermark = 9'd448;
    if (value.ring_rows < 4) result.ring_rows = 20'd4;
    result.meas_burst = burst_expected(value.meas_burst);
    result.host_burst = burst_expected(value.host_burst);
    result.disp_burst = burst_expected(value.disp_burst);
    if (value.flush_timeout == 0) result.flush_timeout = 16'd1;
    if (value.disp_rows == 0) result.disp_rows = 16'd1;
    return result;
  endfunction

  // Ring driver and monitor
  byte unsigned out_bytes [$];
  realtime      byte5_time;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_bytes.push_back(ring_out_data);
    end
  end

  // Drive the ring on the falling edge, away from the node's sampling edge
  task automatic send_bytes(input byte unsigned frame [], input int length);
    for (int k = 0; k < length; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[k];
      if (k == 5) begin
        byte5_time = $realtime + RING_HALF;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h5A;
    repeat (2) @(negedge ring_clk);
  endtask

  function automatic bit came_out(input byte unsigned frame [], input int length);
    if (out_bytes.size() != length) return 1'b0;
    for (int k = 0; k < length; k++) begin
      if (out_bytes[k] != frame[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic ring_write(input int address, input logic [31:0] data);
    byte unsigned frame [];
    frame = new[6];
    frame[0] = 8'h01;
    frame[1] = 8'(address);
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
    out_bytes.delete();
    send_bytes(frame, 6);
  endtask

  task automatic ring_read(input int address, output logic [31:0] data);
    byte unsigned frame [];
    frame = new[6];
    frame[0] = 8'h81;
    frame[1] = 8'(address);
    frame[2] = 8'hEE;
    frame[3] = 8'hEE;
    frame[4] = 8'hEE;
    frame[5] = 8'hEE;
    out_bytes.delete();
    send_bytes(frame, 6);
    if (out_bytes.size() != 6) begin
      fail($sformatf("read of %02h: %0d bytes came back", address, out_bytes.size()));
      data = 32'hX;
    end else begin
      if (out_bytes[0] != 8'hC1) fail($sformatf("read of %02h: command came back as %02h", address, out_bytes[0]));
      data = {out_bytes[5], out_bytes[4], out_bytes[3], out_bytes[2]};
    end
  endtask

  // Core-side observers
  int disp_start_count = 0;
  int clear_count = 0;
  config_t expect_a;
  config_t expect_b;
  bit      watch_cfg = 1'b0;

  always @(posedge clk) begin
    if (disp_start) disp_start_count++;
    if (status_clear) clear_count++;
    if (watch_cfg && core_rst_n && cfg != expect_a && cfg != expect_b) begin
      fail("the core holds control values of no whole transfer");
      watch_cfg = 1'b0;
    end
  end

  config_t ring_model;

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_core(input config_t expect_value, input string what);
    int waited;
    waited = 0;
    while (cfg !== normalize(expect_value) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (cfg !== normalize(expect_value)) fail($sformatf("%s: the core did not take the ring's values", what));
  endtask

  task automatic check_readback(input string what);
    logic [31:0] value;
    for (int address = 0; address < 16; address++) begin
      ring_read(address, value);
      if (value !== readback(ring_model, address)) begin
        fail($sformatf("%s: register %02h reads %h, expected %h", what, address, value, readback(ring_model, address)));
      end
    end
  endtask

  realtime cfg_change_time;
  config_t cfg_last;

  always @(posedge clk) begin
    cfg_last <= cfg;
    if (cfg !== cfg_last) cfg_change_time = $realtime;
  end

  task automatic write_checked(input int address, input logic [31:0] data);
    ring_model = apply_write(ring_model, address, data);
    ring_write(address, data);
    wait_core(ring_model, $sformatf("write of %02h", address));
    repeat (2) @(posedge clk);
    if (cfg_change_time - byte5_time > 4 * 2 * RING_HALF + 8 * 2 * CLK_HALF) begin
      fail($sformatf("write of %02h reached the core %0t after byte 5", address, cfg_change_time - byte5_time));
    end
  endtask

  task automatic both_resets_off();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Hold a ring reset of the minimum length, from any point in time
  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    #(6 * 2 * RING_HALF);
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(6 * 2 * RING_HALF);
    rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    byte unsigned frame [];
    int clears;
    int starts;
    int kept = 0;
    int discarded = 0;

    #300;
    both_resets_off();
    ring_model = reset_values();
    wait_ring(10);

    // Reset values and the ID
    $display("[%0t] reset values", $time);
    check_readback("after reset");
    if (cfg !== reset_values()) fail("core values after reset");

    // Write and read back every control register, and check the core's values
    $display("[%0t] control register writes", $time);
    for (int address = 1; address < 16; address++) begin
      write_checked(address, $urandom);
      write_checked(address, $urandom);
    end
    write_checked(4, 32'd3);
    write_checked(4, 32'd500);
    write_checked(10, 32'h0_09_0);
    write_checked(3, 32'h0000_0005);
    write_checked(6, 32'h0000_0030);
    write_checked(11, 32'd0);
    write_checked(15, 32'd0);
    check_readback("after writes");

    // Unused and read-only addresses
    ring_write(8'h00, 32'h12345678);
    ring_write(8'h11, 32'h12345678);
    ring_write(8'h40, 32'h12345678);
    ring_read(8'h40, value);
    if (value !== 32'd0) fail("an unused address reads other than 0");
    check_readback("after ignored writes");

    // Status snapshots
    $display("[%0t] status reads", $time);
    @(posedge clk);
    wr_row <= 32'h0102_0304;
    overflow_rows <= 32'h0000_0042;
    fill <= 10'd321;
    acq_running <= 1'b1;
    lane_fault <= 1'b1;
    read_status.ack_row <= 32'h0000_0F00;
    read_status.table_used <= 5'd7;
    read_status.dropped_triggers <= 32'd9;
    read_status.last_seq <= 8'hA5;
    read_status.seq_valid <= 1'b1;
    read_status.axi_error <= 1'b1;
    wait_ring(24);
    ring_read(8'h10, value);
    if (value !== 32'h0000_0743) fail($sformatf("STATUS reads %h", value));
    ring_read(8'h11, value);
    if (value !== 32'h0102_0304) fail($sformatf("WRITE_ROW reads %h", value));
    ring_read(8'h12, value);
    if (value !== 32'h0000_0F00) fail($sformatf("ACK_ROW reads %h", value));
    ring_read(8'h13, value);
    if (value !== 32'h0000_0042) fail($sformatf("OVERFLOW_ROWS reads %h", value));
    ring_read(8'h14, value);
    if (value !== 32'd9) fail($sformatf("DROPPED_TRIGGERS reads %h", value));
    ring_read(8'h15, value);
    if (value !== 32'h0000_01A5) fail($sformatf("LAST_SEQ reads %h", value));
    ring_read(8'h16, value);
    if (value !== 32'd321) fail($sformatf("FILL reads %h", value));

    // Frames for other nodes, frames already done, short frames, long frames
    $display("[%0t] pass-through frames", $time);
    frame = new[6];
    frame = '{8'h02, 8'h05, 8'h11, 8'h22, 8'h33, 8'h44};
    out_bytes.delete();
    send_bytes(frame, 6);
    if (!came_out(frame, 6)) fail("a frame for another node was changed");
    frame = '{8'h41, 8'h05, 8'h11, 8'h22, 8'h33, 8'h44};
    out_bytes.delete();
    send_bytes(frame, 6);
    if (!came_out(frame, 6)) fail("a frame already done was changed");
    check_readback("after frames for others");
    frame = '{8'h01, 8'h07, 8'h11, 8'h22, 8'h33, 8'h44};
    out_bytes.delete();
    send_bytes(frame, 4);
    if (out_bytes.size() != 4) fail("a short frame lost bytes");
    check_readback("after a short write");
    frame = new[9];
    frame = '{8'h01, 8'h07, 8'h34, 8'h12, 8'h00, 8'h00, 8'h77, 8'h88, 8'h99};
    ring_model = apply_write(ring_model, 7, 32'h1234);
    out_bytes.delete();
    send_bytes(frame, 9);
    frame[0] = 8'h41;
    if (!came_out(frame, 9)) fail("a long write frame came out changed");
    wait_core(ring_model, "long frame");
    check_readback("after a long write");

    // Actions reach the core once each
    $display("[%0t] actions", $time);
    clears = clear_count;
    starts = disp_start_count;
    ring_model.run = 1'b1;
    ring_write(1, 32'h0000_0003);
    wait_core(ring_model, "DISP_START");
    ring_write(1, 32'h0000_0005);
    ring_write(1, 32'h0000_0001);
    wait_ring(20);
    if (disp_start_count - starts != 1) fail($sformatf("DISP_START reached the core %0d times", disp_start_count - starts));
    if (clear_count - clears != 1) fail($sformatf("CLEAR reached the core %0d times", clear_count - clears));
    check_readback("after actions");

    // Ring reset alone at every point of a transfer
    $display("[%0t] ring reset across a transfer", $time);
    for (int offset = 0; offset < 120; offset++) begin
      config_t earlier;
      logic [31:0] base;
      earlier = ring_model;
      base = {$urandom, 9'd0};
      expect_a = normalize(earlier);
      expect_b = normalize(apply_write(earlier, 5, base));
      starts = disp_start_count;
      watch_cfg = 1'b1;
      fork
        ring_write(5, base);
        begin
          wait (ring_in_valid && ring_in_data == base[31:24]);
          #(offset * 3.1);
          ring_reset_pulse();
        end
      join
      wait_ring(30);
      watch_cfg = 1'b0;
      if (cfg !== expect_a && cfg !== expect_b) fail($sformatf("ring reset at %0d: core values changed", offset));
      if (core_values.ring_base !== earlier.ring_base && core_values.ring_base !== base[31:9]) begin
        fail($sformatf("ring reset at %0d: RING_BASE in the core is %h", offset, core_values.ring_base));
      end
      ring_model = (cfg === expect_b) ? apply_write(earlier, 5, base) : earlier;
      if (cfg === expect_b && expect_a !== expect_b) kept++;
      if (cfg === expect_a && expect_a !== expect_b) discarded++;
      check_readback($sformatf("ring reset at %0d", offset));
      if (disp_start_count != starts) fail("a ring reset delivered an action");
    end

    $display("[%0t] ring reset across a transfer: %0d transfers kept, %0d discarded", $time, kept, discarded);
    if (kept == 0 || discarded == 0) fail("the ring reset sweep did not reach both outcomes");

    // A frame that begins during a ring reset is dropped whole, the next one is taken
    $display("[%0t] frame across the end of a ring reset", $time);
    ring_rst_n = 1'b0;
    frame = new[6];
    frame = '{8'h01, 8'h07, 8'h55, 8'h66, 8'h00, 8'h00};
    out_bytes.delete();
    fork
      send_bytes(frame, 6);
      begin
        wait_ring(2);
        ring_rst_n = 1'b1;
      end
    join
    if (out_bytes.size() != 0) fail("a frame that began in reset was forwarded");
    wait_ring(10);
    check_readback("after a frame dropped in reset");

    // A write right after the ring reset survives the reload
    $display("[%0t] write during the reload", $time);
    ring_reset_pulse();
    wait_ring(2);
    ring_model = apply_write(ring_model, 8, 32'h0000_4321);
    ring_write(8, 32'h0000_4321);
    wait_core(ring_model, "write during reload");
    check_readback("write during reload");

    // Core reset alone: the ring's values go to the core again
    $display("[%0t] core reset alone", $time);
    ring_read(8'h11, value);
    rst_n = 1'b0;
    wait_ring(2);
    ring_read(8'h11, value);
    if (value !== 32'h0102_0304) fail("status snapshot changed during a core reset");
    check_readback("during core reset");
    #(6 * 2 * RING_HALF);
    rst_n = 1'b1;
    wait_core(ring_model, "after core reset");

    // Core reset at every point of a transfer
    $display("[%0t] core reset across a transfer", $time);
    for (int offset = 0; offset < 60; offset++) begin
      logic [31:0] rows;
      rows = $urandom;
      ring_model = apply_write(ring_model, 6, rows);
      fork
        ring_write(6, rows);
        begin
          wait (ring_in_valid && ring_in_data == rows[31:24]);
          #(offset * 3.7);
          core_reset_pulse();
        end
      join
      wait_core(ring_model, $sformatf("core reset at %0d", offset));
    end

    // Core reset during the reload cancels it; the ring's own values then go to the core
    $display("[%0t] core reset during the reload", $time);
    for (int offset = 0; offset < 24; offset++) begin
      ring_rst_n = 1'b0;
      #(6 * 2 * RING_HALF);
      ring_rst_n = 1'b1;
      #(offset * 9.3);
      core_reset_pulse();
      wait_ring(30);
      begin
        config_t ring_now;
        ring_now = reset_values();
        for (int address = 1; address < 16; address++) begin
          ring_read(address, value);
          ring_now = apply_write(ring_now, address, value);
        end
        if (cfg !== normalize(ring_now)) fail($sformatf("core reset %0d after the ring reset: core and ring differ", offset));
        ring_model = ring_now;
      end
    end

    // Both resets at their minimum length, released in either order
    $display("[%0t] both resets", $time);
    for (int k = 0; k < 16; k++) begin
      config_t ring_now;
      write_checked(2, $urandom);
      fork
        begin
          #($urandom % 50);
          ring_rst_n = 1'b0;
          #(6 * 2 * RING_HALF + ($urandom % 200));
          ring_rst_n = 1'b1;
        end
        begin
          #($urandom % 50);
          rst_n = 1'b0;
          #(6 * 2 * RING_HALF + ($urandom % 200));
          rst_n = 1'b1;
        end
      join
      wait_ring(40);
      ring_now = reset_values();
      for (int address = 1; address < 16; address++) begin
        ring_read(address, value);
        ring_now = apply_write(ring_now, address, value);
      end
      if (cfg !== normalize(ring_now)) fail($sformatf("both resets %0d: core and ring differ", k));
      ring_model = ring_now;
    end

    if (errors == 0) begin
      $display("ring_tb: PASS");
    end else begin
      $display("ring_tb: FAIL, %0d errors", errors);
      $fatal(1, "ring_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "ring_tb: watchdog expired");
  end

endmodule
