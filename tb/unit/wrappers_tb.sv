// Wrapper and macro testbench
`timescale 1ns / 1ps

module wrappers_tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #6 clk = !clk;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // Clock gate
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  amf_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // Synchronizer
  logic async_in = 1'b0;
  logic sync_out;

  amf_sync u_sync (
    .clk      (clk),
    .async_in (async_in),
    .sync_out (sync_out)
  );

  // Reset synchronizer
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;

  amf_reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  // Macro wrapper
  logic        write_en = 1'b0;
  logic [8:0]  write_addr = 9'd0;
  logic [31:0] write_data = 32'd0;
  logic        read_en = 1'b0;
  logic [8:0]  read_addr = 9'd0;
  logic [31:0] read_data;

  amf_sram u_sram (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // Drive on the falling edge
  task automatic next_cycle();
    @(negedge clk);
  endtask

  logic [31:0] shadow [512];

  initial begin
    logic [31:0] held;

    // Clock gate passes edges only while enabled or in scan
    $display("[%0t] clock gate", $time);
    next_cycle();
    gated_edges = 0;
    repeat (4) next_cycle();
    if (gated_edges != 0) fail($sformatf("gate closed: %0d edges", gated_edges));
    enable = 1'b1;
    repeat (4) next_cycle();
    enable = 1'b0;
    next_cycle();
    if (gated_edges != 4) fail($sformatf("gate open four cycles: %0d edges", gated_edges));
    gated_edges = 0;
    scan_en = 1'b1;
    repeat (3) next_cycle();
    scan_en = 1'b0;
    next_cycle();
    if (gated_edges != 3) fail($sformatf("scan enable three cycles: %0d edges", gated_edges));
    @(posedge clk);
    #1;
    enable = 1'b1;
    #2;
    if (gated_clk !== 1'b0) fail("the gate opened in the high phase");
    next_cycle();
    enable = 1'b0;
    next_cycle();

    // Synchronizer takes two edges
    $display("[%0t] synchronizer", $time);
    async_in = 1'b1;
    @(posedge clk);
    #1;
    if (sync_out !== 1'b0) fail("synchronizer passed the input after one edge");
    @(posedge clk);
    #1;
    if (sync_out !== 1'b1) fail("synchronizer did not pass the input after two edges");
    async_in = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    if (sync_out !== 1'b0) fail("synchronizer did not follow the falling input");

    // Reset synchronizer asserts at once and releases after two edges
    $display("[%0t] reset synchronizer", $time);
    if (rst_out_n !== 1'b0) fail("reset output not asserted");
    next_cycle();
    rst_in_n = 1'b1;
    @(posedge clk);
    #1;
    if (rst_out_n !== 1'b0) fail("reset released after one edge");
    @(posedge clk);
    #1;
    if (rst_out_n !== 1'b1) fail("reset not released after two edges");
    #2;
    rst_in_n = 1'b0;
    #0.1;
    if (rst_out_n !== 1'b0) fail("reset did not assert at once");
    test_mode = 1'b1;
    #1;
    rst_in_n = 1'b1;
    #0.1;
    if (rst_out_n !== 1'b1) fail("test mode did not pass the reset pin through");
    rst_in_n = 1'b0;
    #0.1;
    if (rst_out_n !== 1'b0) fail("test mode did not pass the reset pin through");
    test_mode = 1'b0;
    rst_in_n = 1'b1;

    // Macro: write every word, read back with one cycle of latency
    $display("[%0t] macro wrapper", $time);
    next_cycle();
    for (int a = 0; a < 512; a++) begin
      shadow[a] = $urandom;
      write_en = 1'b1;
      write_addr = 9'(a);
      write_data = shadow[a];
      next_cycle();
    end
    write_en = 1'b0;
    for (int a = 0; a < 512; a++) begin
      read_en = 1'b1;
      read_addr = 9'(a);
      next_cycle();
      read_en = 1'b0;
      @(posedge clk);
      if (read_data !== shadow[a]) fail($sformatf("word %0d reads %h, expected %h", a, read_data, shadow[a]));
    end

    // Read and write of one word in the same cycle return the old word
    next_cycle();
    held = read_data;
    read_en = 1'b1;
    read_addr = 9'd77;
    write_en = 1'b1;
    write_addr = 9'd77;
    write_data = ~shadow[77];
    @(posedge clk);
    #1;
    if (read_data !== held) fail("read data changed before the falling edge");
    next_cycle();
    read_en = 1'b0;
    write_en = 1'b0;
    @(posedge clk);
    if (read_data !== shadow[77]) fail("a read in the cycle of a write did not return the old word");
    next_cycle();
    read_en = 1'b1;
    next_cycle();
    read_en = 1'b0;
    @(posedge clk);
    if (read_data !== ~shadow[77]) fail("the write was lost");

    // Read data holds while the port is idle
    repeat (3) @(posedge clk);
    if (read_data !== ~shadow[77]) fail("read data changed while the port was idle");

    if (errors == 0) begin
      $display("wrappers_tb: PASS");
    end else begin
      $display("wrappers_tb: FAIL, %0d errors", errors);
      $fatal(1, "wrappers_tb failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "wrappers_tb: watchdog expired");
  end

endmodule
