// AXI4 manager port
module amf_axi_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Write address
  output logic [31:0]      m_axi_awaddr,
  output logic [7:0]       m_axi_awlen,
  output logic             m_axi_awvalid,
  input  logic             m_axi_awready,

  // Write data
  output logic [255:0]     m_axi_wdata,
  output logic             m_axi_wlast,
  output logic             m_axi_wvalid,
  input  logic             m_axi_wready,

  // Write response
  input  logic [1:0]       m_axi_bresp,
  input  logic             m_axi_bvalid,
  output logic             m_axi_bready,

  // Read address
  output logic [1:0]       m_axi_arid,
  output logic [31:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,

  // Read data
  input  logic [1:0]       m_axi_rid,
  input  logic [255:0]     m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,

  // Grants
  input  logic             drain_grant,
  input  logic [31:0]      aw_addr,
  input  logic [3:0]       aw_len,
  input  logic [2:0]       req_grant,
  input  logic [2:0][31:0] req_addr,
  input  logic [2:0][3:0]  req_rows,
  output logic             aw_free,
  output logic             ar_free,

  // Rows from the drain
  input  logic             w_push,
  input  logic [255:0]     w_row,
  input  logic             w_last,
  output logic             w_pop,

  // Write responses to the drain
  output logic             b_done,

  // Read return
  output logic [2:0]       ret_valid,
  output logic [255:0]     ret_data,

  // Status
  input  logic             status_clear,
  output logic             axi_error,
  output logic             port_idle
);

  // Rows behind the W output register
  localparam int SLOTS = 5;

  // Address registers
  logic         awvalid_q;
  logic [31:0]  awaddr_q;
  logic [3:0]   awlen_q;
  logic         arvalid_q;
  logic [1:0]   arid_q;
  logic [31:0]  araddr_q;
  logic [2:0]   arlen_q;
  logic [31:0]  granted_addr;
  logic [3:0]   granted_rows;

  // W buffer
  logic [SLOTS-1:0][255:0] slot_data;
  logic [SLOTS-1:0]        slot_last;
  logic [2:0]   slot_put_q;
  logic [2:0]   slot_take_q;
  logic [2:0]   slot_count_q;
  logic [255:0] oldest_data;
  logic         oldest_last;
  logic         slots_empty;
  logic         head_open;
  logic         from_slots;
  logic         bypass;
  logic         store;
  logic         head_clk;
  logic         wvalid_q;
  logic         wlast_q;
  logic [255:0] wdata_q;

  // Responses
  logic         ready_q;
  logic         b_valid_q;
  logic         b_error_q;
  logic         r_valid_q;
  logic [1:0]   r_id_q;
  logic         r_error_q;
  logic         r_last_q;
  logic [4:0]   reads_q;
  logic [255:0] r_data_q;
  logic         r_clk;
  logic [2:0]   ret_valid_q;
  logic [255:0] ret_data_q;
  logic         ret_clk;
  logic         axi_error_q;

  // Write address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      awaddr_q <= '0;
      awlen_q <= '0;
    end else if (drain_grant) begin
      awvalid_q <= 1'b1;
      awaddr_q <= aw_addr;
      awlen_q <= aw_len;
    end else if (m_axi_awready) begin
      awvalid_q <= 1'b0;
    end
  end

  assign aw_free = !awvalid_q;
  assign m_axi_awvalid = awvalid_q;
  assign m_axi_awaddr = awaddr_q;
  assign m_axi_awlen = {4'd0, awlen_q};

  // Select the granted reader's request
  always_comb begin
    granted_addr = '0;
    granted_rows = '0;
    for (int reader = 0; reader < 3; reader++) begin
      granted_addr = granted_addr | (req_addr[reader] & {32{req_grant[reader]}});
      granted_rows = granted_rows | (req_rows[reader] & {4{req_grant[reader]}});
    end
  end

  // Read address register, ARID 1 to 3 for meas, host and disp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      arid_q <= '0;
      araddr_q <= '0;
      arlen_q <= '0;
    end else if (|req_grant) begin
      arvalid_q <= 1'b1;
      arid_q <= {req_grant[2] | req_grant[1], req_grant[2] | req_grant[0]};
      araddr_q <= granted_addr;
      arlen_q <= granted_rows[2:0] - 3'd1;
    end else if (m_axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  assign ar_free = !arvalid_q;
  assign m_axi_arvalid = arvalid_q;
  assign m_axi_arid = arid_q;
  assign m_axi_araddr = araddr_q;
  assign m_axi_arlen = {5'd0, arlen_q};

  // W buffer moves
  // The output register loads from the oldest slot, or straight from the
  // drain when every slot is empty.
  assign w_pop = wvalid_q && m_axi_wready;
  assign head_open = !wvalid_q || m_axi_wready;
  assign slots_empty = slot_count_q == '0;
  assign from_slots = head_open && !slots_empty;
  assign bypass = head_open && slots_empty && w_push;
  assign store = w_push && !bypass;

  // Slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         slot_clk;
    logic [255:0] data_q;
    logic         last_q;

    amf_clock_gate u_gate (
      .clk       (clk),
      .enable    (store && slot_put_q == 3'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= w_row;
      last_q <= w_last;
    end

    assign slot_data[slot] = data_q;
    assign slot_last[slot] = last_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_put_q <= '0;
      slot_take_q <= '0;
      slot_count_q <= '0;
    end else begin
      if (store) begin
        slot_put_q <= slot_put_q == 3'(SLOTS - 1) ? '0 : slot_put_q + 3'd1;
      end
      if (from_slots) begin
        slot_take_q <= slot_take_q == 3'(SLOTS - 1) ? '0 : slot_take_q + 3'd1;
      end
      slot_count_q <= slot_count_q + {2'd0, store} - {2'd0, from_slots};
    end
  end

  // Oldest slot
  always_comb begin
    oldest_data = '0;
    oldest_last = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_take_q == 3'(slot)) begin
        oldest_data = slot_data[slot];
        oldest_last = slot_last[slot];
      end
    end
  end

  // The drain reads a row only against a free row of the buffer
  no_w_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(store && !from_slots && slot_count_q == 3'(SLOTS)));

  // W output register
  amf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (from_slots || bypass),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    wdata_q <= slots_empty ? w_row : oldest_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wvalid_q <= 1'b0;
      wlast_q <= 1'b0;
    end else if (head_open) begin
      wvalid_q <= !slots_empty || w_push;
      wlast_q <= slots_empty ? w_last : oldest_last;
    end
  end

  assign m_axi_wvalid = wvalid_q;
  assign m_axi_wlast = wlast_q;
  assign m_axi_wdata = wdata_q;

  // Response channels stay ready from the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign m_axi_bready = ready_q;
  assign m_axi_rready = ready_q;

  // Register B at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
    end else begin
      b_valid_q <= m_axi_bvalid && ready_q;
      b_error_q <= m_axi_bresp != 2'b00;
    end
  end

  assign b_done = b_valid_q;

  // Register R at the pins
  // Take the data of every valid beat. It is used only with r_valid_q, and
  // ready_q, which falls at the reset's assertion, stays off the gate's enable.
  amf_clock_gate u_r_gate (
    .clk       (clk),
    .enable    (m_axi_rvalid),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data_q <= m_axi_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      r_id_q <= '0;
      r_error_q <= 1'b0;
      r_last_q <= 1'b0;
    end else begin
      r_valid_q <= m_axi_rvalid && ready_q;
      r_id_q <= m_axi_rid;
      r_error_q <= m_axi_rresp != 2'b00;
      r_last_q <= m_axi_rlast;
    end
  end

  // Count read bursts between AR and last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_q <= '0;
    end else begin
      reads_q <= reads_q + {4'd0, arvalid_q && m_axi_arready} - {4'd0, r_valid_q && r_last_q};
    end
  end

  // Steer each beat to its reader by RID
  amf_clock_gate u_ret_gate (
    .clk       (clk),
    .enable    (r_valid_q),
    .scan_en   (scan_en),
    .gated_clk (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_data_q <= r_data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid_q <= '0;
    end else begin
      ret_valid_q[0] <= r_valid_q && r_id_q == 2'd1;
      ret_valid_q[1] <= r_valid_q && r_id_q == 2'd2;
      ret_valid_q[2] <= r_valid_q && r_id_q == 2'd3;
    end
  end

  assign ret_valid = ret_valid_q;
  assign ret_data = ret_data_q;

  // Sticky error on any response other than OKAY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error_q <= 1'b0;
    end else begin
      axi_error_q <= (axi_error_q && !status_clear) || (b_valid_q && b_error_q) || (r_valid_q && r_error_q);
    end
  end

  assign axi_error = axi_error_q;

  // Nothing in flight at the pins
  assign port_idle = !awvalid_q && !arvalid_q && !wvalid_q && reads_q == '0 && ret_valid_q == '0;

endmodule
