// Address arbiter
module amf_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  // Fill level and its watermark
  input  logic [9:0]       fill,
  input  logic [8:0]       watermark,

  // Drain request and free address registers
  input  logic             drain_req,
  input  logic             aw_free,
  input  logic             ar_free,

  // Registered reader requests, index 0 meas, 1 host, 2 disp
  input  logic [2:0]       req_valid,
  input  logic [2:0][23:0] req_backlog,
  input  logic [2:0]       req_wait_drain,
  input  logic [2:0]       req_overwrite,

  // Grants
  output logic             drain_grant,
  output logic [2:0]       req_grant,
  output logic [2:0]       req_clear
);

  logic [2:0] spent;
  logic       drain_last;
  logic       above;
  logic [2:0] ask;
  logic       meas_over_host;
  logic       meas_over_disp;
  logic       host_over_disp;
  logic [2:0] best;
  logic       drain_first;

  // Fill against the watermark
  assign above = fill > {1'b0, watermark};

  // Readers that may be granted
  // A request formed in the cycle of a drain grant still saw the old end of
  // the AWs, so one that the granted AW overwrites is cleared in the cycle
  // after and is not granted then.
  assign ask = req_valid & ~spent & ~(req_overwrite & {3{drain_last}}) & {3{ar_free}};

  // Compare backlogs pairwise, ties to the lower index
  assign meas_over_host = req_backlog[0] >= req_backlog[1];
  assign meas_over_disp = req_backlog[0] >= req_backlog[2];
  assign host_over_disp = req_backlog[1] >= req_backlog[2];

  // Pick the reader with the largest backlog
  assign best[0] = ask[0] & (~ask[1] | meas_over_host) & (~ask[2] | meas_over_disp);
  assign best[1] = ask[1] & (~ask[0] | ~meas_over_host) & (~ask[2] | host_over_disp);
  assign best[2] = ask[2] & (~ask[0] | ~meas_over_disp) & (~ask[1] | ~host_over_disp);

  // Drain priority
  assign drain_first = above | ~|ask | |req_wait_drain;
  assign drain_grant = drain_req & aw_free & drain_first;

  // Reader grant and cleared requests
  assign req_grant = best & {3{~above & ~drain_grant}};
  assign req_clear = req_valid & req_overwrite & {3{drain_grant | drain_last}};

  // Mark granted and cleared requests until the reader drops them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spent <= '0;
      drain_last <= 1'b0;
    end else begin
      spent <= (spent | req_grant | req_clear) & req_valid;
      drain_last <= drain_grant;
    end
  end

endmodule
