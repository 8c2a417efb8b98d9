// Stream output registers
module amf_stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Beats from the unit
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,
  input  logic [31:0]  in_user,

  // East pins
  output logic [255:0] tdata,
  output logic [31:0]  tkeep,
  output logic         tlast,
  output logic [31:0]  tuser,
  output logic         tvalid,
  input  logic         tready
);

  // The skid register takes the beat that arrives while the pins stall, so
  // in_ready comes from a flop and tready reaches only this module.
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [31:0]  skid_user;
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;

  assign in_ready = !skid_valid;
  assign out_free = !tvalid | tready;
  assign out_load = out_free & (skid_valid | in_valid);
  assign skid_load = in_valid & !skid_valid & !out_free;

  // Gate the two banks
  amf_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  amf_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // Pin registers
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      tdata <= '0;
      tkeep <= '0;
      tlast <= 1'b0;
      tuser <= '0;
    end else if (skid_valid) begin
      tdata <= skid_data;
      tkeep <= skid_keep;
      tlast <= skid_last;
      tuser <= skid_user;
    end else begin
      tdata <= in_data;
      tkeep <= in_keep;
      tlast <= in_last;
      tuser <= in_user;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_keep <= in_keep;
    skid_last <= in_last;
    skid_user <= in_user;
  end

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        tvalid <= skid_valid | in_valid;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (out_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // Beats enter only when there is room
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> in_ready);
  assert property (@(posedge clk) disable iff (!rst_n) tvalid && !tready |=> tvalid && $stable(tdata) && $stable(tkeep) && $stable(tlast) && $stable(tuser));

endmodule
