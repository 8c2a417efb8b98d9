// Unknown outputs after reset
`timescale 1ns / 1ps

module reset_x_tb;

  // Minimum reset lengths in cycles of each clock
  localparam int CORE_RESET_CLK = 16;
  localparam int CORE_RESET_RING = 6;
  localparam int RING_RESET_RING = 6;
  localparam int RING_RESET_CLK = 16;

  // Checked ring_clk cycles after both releases
  localparam int RING_CYCLES = 36;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire [1:0] m_axi_awid;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire m_axi_awvalid;
  wire [31:0] m_axi_wstrb;
  wire m_axi_wlast;
  wire m_axi_wvalid;
  wire m_axi_bready;
  wire [1:0] m_axi_arid;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_arvalid;
  wire m_axi_rready;
  wire [31:0] meas_tkeep;
  wire meas_tlast;
  wire meas_tvalid;
  wire [31:0] host_tkeep;
  wire host_tlast;
  wire host_tvalid;
  wire [31:0] disp_tkeep;
  wire disp_tlast;
  wire disp_tvalid;
  wire ring_out_valid;
  wire [15:0] scan_out;

  // Functional clocks: clk at 83.3 MHz, ring_clk at 25 MHz with an offset
  // that keeps its edges off clk's
  always #6 clk = ~clk;
  initial begin
    #7;
    forever #20 ring_clk = ~ring_clk;
  end

  // Hold every input idle in functional mode
  amf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .acq_valid      ('0),
    .acq_data       ('0),
    .acq_mark       ('0),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b0),
    .m_axi_bid      ('0),
    .m_axi_bresp    ('0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_rid      ('0),
    .m_axi_rdata    ('0),
    .m_axi_rresp    ('0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .meas_tdata     (),
    .meas_tkeep     (meas_tkeep),
    .meas_tlast     (meas_tlast),
    .meas_tuser     (),
    .meas_tvalid    (meas_tvalid),
    .meas_tready    (1'b0),
    .host_tdata     (),
    .host_tkeep     (host_tkeep),
    .host_tlast     (host_tlast),
    .host_tuser     (),
    .host_tvalid    (host_tvalid),
    .host_tready    (1'b0),
    .disp_tdata     (),
    .disp_tkeep     (disp_tkeep),
    .disp_tlast     (disp_tlast),
    .disp_tuser     (),
    .disp_tvalid    (disp_tvalid),
    .disp_tready    (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  ()
  );

  // Control outputs of the clk domain, each as a name and its value
  string core_names [] = '{
    "m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awvalid",
    "m_axi_wstrb", "m_axi_wlast", "m_axi_wvalid", "m_axi_bready",
    "m_axi_arid", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arvalid", "m_axi_rready",
    "meas_tkeep", "meas_tlast", "meas_tvalid",
    "host_tkeep", "host_tlast", "host_tvalid",
    "disp_tkeep", "disp_tlast", "disp_tvalid",
    "scan_out"
  };
  function automatic logic [31:0] core_value(int index);
    case (index)
      0: return 32'(m_axi_awid);
      1: return 32'(m_axi_awlen);
      2: return 32'(m_axi_awsize);
      3: return 32'(m_axi_awburst);
      4: return 32'(m_axi_awvalid);
      5: return m_axi_wstrb;
      6: return 32'(m_axi_wlast);
      7: return 32'(m_axi_wvalid);
      8: return 32'(m_axi_bready);
      9: return 32'(m_axi_arid);
      10: return 32'(m_axi_arlen);
      11: return 32'(m_axi_arsize);
      12: return 32'(m_axi_arburst);
      13: return 32'(m_axi_arvalid);
      14: return 32'(m_axi_rready);
      15: return meas_tkeep;
      16: return 32'(meas_tlast);
      17: return 32'(meas_tvalid);
      18: return host_tkeep;
      19: return 32'(host_tlast);
      20: return 32'(host_tvalid);
      21: return disp_tkeep;
      22: return 32'(disp_tlast);
      23: return 32'(disp_tvalid);
      24: return 32'(scan_out);
      default: return 'x;
    endcase
  endfunction

  // First time at which each output was unknown, 0 where it never was
  realtime core_unknown [] = new [core_names.size()];
  realtime ring_unknown = 0;
  int core_samples = 0;
  int ring_samples = 0;

  // Release a reset at a falling edge of its own clock, once both clocks have
  // ticked its minimum length. Then sample its outputs at every edge of
  // either clock from the next rising edge of its own clock on.
  initial begin
    fork
      repeat (CORE_RESET_CLK) @(posedge clk);
      repeat (CORE_RESET_RING) @(posedge ring_clk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset x: rst_n released at %0t", $time);
    @(posedge clk);
    forever begin
      for (int index = 0; index < core_names.size(); index++) begin
        if ($isunknown(core_value(index)) && core_unknown[index] == 0) core_unknown[index] = $realtime;
      end
      core_samples++;
      @(clk or ring_clk);
    end
  end

  initial begin
    fork
      repeat (RING_RESET_RING) @(posedge ring_clk);
      repeat (RING_RESET_CLK) @(posedge clk);
    join
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("reset x: ring_rst_n released at %0t", $time);
    @(posedge ring_clk);
    forever begin
      if ($isunknown(ring_out_valid) && ring_unknown == 0) ring_unknown = $realtime;
      ring_samples++;
      @(clk or ring_clk);
    end
  end

  initial begin
    int failed;
    failed = 0;
    $timeformat(-9, 0, " ns", 0);
    $display("reset x: every flip-flop starts unknown, both resets asserted");
    wait (rst_n && ring_rst_n);
    repeat (RING_CYCLES) @(posedge ring_clk);
    #1;
    $display("reset x: %0d samples after rst_n and %0d after ring_rst_n, up to %0t", core_samples, ring_samples, $time);

    $display("reset x: output          reset       last value  result");
    foreach (core_names[index]) begin
      if (core_unknown[index] != 0) failed++;
      $display("reset x: %s  rst_n       %h    %s", pad(core_names[index]), core_value(index),
        core_unknown[index] == 0 ? "known" : $sformatf("UNKNOWN at %0.1f ns", core_unknown[index]));
    end
    if (ring_unknown != 0) failed++;
    $display("reset x: %s  ring_rst_n  %h    %s", pad("ring_out_valid"), 32'(ring_out_valid),
      ring_unknown == 0 ? "known" : $sformatf("UNKNOWN at %0.1f ns", ring_unknown));

    $display("reset x: %0d passed, %0d failed", core_names.size() + 1 - failed, failed);
    if (failed != 0) $fatal(1, "reset x: %0d outputs unknown after reset", failed);
    $finish;
  end

  function automatic string pad(string name);
    while (name.len() < 14) name = {name, " "};
    return name;
  endfunction

endmodule
