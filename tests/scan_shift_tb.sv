// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam int WINDOW = 64;
  localparam int SHIFTS_MAX = 16384;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  int shifts [2];
  logic stimulus [CHAINS][SHIFTS_MAX];
  logic observed [CHAINS][SHIFTS_MAX];

  // Run clk at 83.3 MHz and ring_clk at 26.5 MHz, a ratio of 3.14, from an
  // offset of 7.3 ns. Their edges drift against each other, so a flip-flop
  // that is stitched into one chain but clocked by the other clock drops or
  // passes on bits and breaks its chain.
  always #6 clk = ~clk;
  initial begin
    #7.3;
    forever #18.85 ring_clk = ~ring_clk;
  end

  // Hold the block in shift with both resets inactive and the functional
  // inputs at 0
  amf dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .acq_valid     ('0),
    .acq_data      ('0),
    .acq_mark      ('0),
    .m_axi_awready (1'b0),
    .m_axi_wready  (1'b0),
    .m_axi_bid     ('0),
    .m_axi_bresp   ('0),
    .m_axi_bvalid  (1'b0),
    .m_axi_arready (1'b0),
    .m_axi_rid     ('0),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .meas_tready   (1'b0),
    .host_tready   (1'b0),
    .disp_tready   (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0)
  );

  // Read the chain lengths traced from the netlist
  task automatic read_lengths();
    string file_name;
    int stream;
    int chain;
    int chain_length;
    int chain_inverted;
    if (!$value$plusargs("lengths=%s", file_name)) $fatal(1, "scan shift: no +lengths=FILE");
    stream = $fopen(file_name, "r");
    if (stream == 0) $fatal(1, "scan shift: cannot read %s", file_name);
    foreach (length[k]) length[k] = 0;
    while ($fscanf(stream, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "scan shift: chain %0d in %s", chain, file_name);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted != 0;
    end
    $fclose(stream);
  endtask

  // Build each chain's pattern: a walking one in groups of 16 bits, then
  // bits of a 32-bit LFSR seeded by the chain number, so that no two chains
  // carry the same sequence. Each clock shifts twice its longest chain and a
  // window.
  task automatic build_patterns();
    int longest [2] = '{0, 0};
    foreach (length[k]) if (length[k] > longest[k == RING_CHAIN]) longest[k == RING_CHAIN] = length[k];
    foreach (shifts[ring]) begin
      shifts[ring] = 2 * longest[ring] + WINDOW;
      if (shifts[ring] > SHIFTS_MAX) $fatal(1, "scan shift: a chain of %0d flip-flops is too long", longest[ring]);
    end
    for (int k = 0; k < CHAINS; k++) begin
      logic [31:0] lfsr = 32'h9e37_79b9 ^ (32'(k + 1) * 32'h0101_0101);
      for (int index = 0; index < shifts[k == RING_CHAIN]; index++) begin
        if (index < longest[k == RING_CHAIN]) begin
          stimulus[k][index] = (index % 16) == ((index / 16 + k) % 16);
        end else begin
          stimulus[k][index] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  endtask

  // Shift the chains of one clock while the other clock runs: apply a bit
  // before each rising edge, and read scan_out at the falling edge after it
  task automatic shift(input bit ring);
    string name = ring ? "ring_clk" : "clk";
    for (int k = 0; k < CHAINS; k++) begin
      if ((k == RING_CHAIN) == ring) scan_in[k] = stimulus[k][0];
    end
    for (int edge_count = 1; edge_count <= shifts[ring]; edge_count++) begin
      if (ring) @(negedge ring_clk);
      else @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if ((k == RING_CHAIN) != ring) continue;
        observed[k][edge_count - 1] = scan_out[k];
        if (edge_count < shifts[ring]) scan_in[k] = stimulus[k][edge_count];
      end
      if (edge_count % 500 == 0) $display("scan shift: %0d of %0d shifts on %s", edge_count, shifts[ring], name);
    end
  endtask

  // Smallest delay at which scan_out repeats the pattern to the end, or -1
  function automatic int measure(int k);
    int count = shifts[k == RING_CHAIN];
    for (int delay = 1; delay <= count - WINDOW; delay++) begin
      bit match = 1'b1;
      for (int edge_count = delay; edge_count <= count && match; edge_count++) begin
        if ((observed[k][edge_count - 1] ^ inverted[k]) !== stimulus[k][edge_count - delay]) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int failed;
    int measured;
    bit pass;
    string shown;
    failed = 0;
    read_lengths();
    build_patterns();
    $display("scan shift: %0d shifts on clk, %0d on ring_clk, both clocks running", shifts[0], shifts[1]);

    fork
      shift(1'b0);
      shift(1'b1);
    join

    $display("scan shift: chain  clock     netlist  measured  result");
    for (int k = 0; k < CHAINS; k++) begin
      measured = measure(k);
      pass = length[k] > 0 && measured == length[k];
      if (!pass) failed++;
      if (measured < 0) shown = "none";
      else shown = $sformatf("%0d", measured);
      $display("scan shift: %5d  %s  %7d  %8s  %s", k, k == RING_CHAIN ? "ring_clk" : "clk     ", length[k],
        shown, pass ? "pass" : "FAIL");
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "scan shift: %0d chains failed", failed);
    $finish;
  end

endmodule
