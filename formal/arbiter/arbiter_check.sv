// Arbiter properties
module arbiter_check (
  input  logic             clk,
  input  logic [9:0]       fill,
  input  logic [8:0]       watermark,
  input  logic             drain_req,
  input  logic             aw_free,
  input  logic             ar_free,
  input  logic [2:0]       req_valid,
  input  logic [2:0][23:0] req_backlog,
  input  logic [2:0]       req_wait_drain,
  input  logic [2:0]       req_overwrite
);

  logic       started = 1'b0;
  logic       drain_grant;
  logic [2:0] req_grant;
  logic [2:0] req_clear;
  logic [2:0] taken = '0;
  logic [2:0] granted_last = '0;

  // Reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  amf_arbiter dut (
    .clk            (clk),
    .rst_n          (started),
    .fill           (fill),
    .watermark      (watermark),
    .drain_req      (drain_req),
    .aw_free        (aw_free),
    .ar_free        (ar_free),
    .req_valid      (req_valid),
    .req_backlog    (req_backlog),
    .req_wait_drain (req_wait_drain),
    .req_overwrite  (req_overwrite),
    .drain_grant    (drain_grant),
    .req_grant      (req_grant),
    .req_clear      (req_clear)
  );

  // Follow each request from its grant or clear until the reader drops it
  always_ff @(posedge clk) begin
    if (!started) begin
      taken <= '0;
      granted_last <= '0;
    end else begin
      taken <= (taken | req_grant | req_clear) & req_valid;
      granted_last <= req_grant;
    end
  end

  always_comb begin
    if (started) begin
`ifdef ONE_GRANT
      one_grant : assert ($countones({drain_grant, req_grant}) <= 1);
`endif
`ifdef NO_STALE_GRANT
      no_stale_grant : assert ((req_grant & (taken | ~req_valid)) == '0);
`endif
`ifdef DRAIN_ABOVE
      drain_above : assert (!(fill > {1'b0, watermark} && req_grant != '0));
`endif
`ifdef SAME_CYCLE
      same_cycle : assert ((granted_last & ~dut.spent) == '0 && !(drain_grant && !drain_req));
`endif
    end
  end

endmodule
