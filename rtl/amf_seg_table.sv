// Trigger segment table
module amf_seg_table #(
  parameter int ENTRIES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Acquisition
  input  logic                 acq_start,
  input  logic                 status_clear,
  input  logic [31:0]          wr_row,
  input  logic                 trig_valid,
  input  logic [31:0]          trig_row,
  input  logic                 trig_sample,
  input  logic [15:0]          pre_rows,
  input  logic [15:0]          post_rows,

  // Oldest open entry of each segment reader, 0 meas and 1 host
  output logic [1:0]           entry_valid,
  output logic [1:0][4:0]      entry_index,
  output logic [1:0][31:0]     entry_row,
  output logic [1:0]           entry_sample,
  output logic [1:0][15:0]     entry_pre,
  output logic [1:0]           entry_pre_cut,
  output logic [1:0][15:0]     entry_post,
  output logic [1:0][7:0]      entry_seq,
  input  logic [1:0]           entry_close,

  // Lookup by sequence number for the decimator
  input  logic                 lookup_start,
  input  logic [7:0]           lookup_seq,
  output logic                 lookup_done,
  output logic                 lookup_found,
  output logic [31:0]          lookup_row,
  output logic                 row_wrapped,

  // Status
  output logic [4:0]           table_used,
  output logic [31:0]          dropped_triggers,
  output logic                 trigger_dropped,
  output logic [7:0]           last_seq,
  output logic                 seq_valid
);

  localparam int INDEX_BITS = 5;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ENTRIES - 1);

  // Entry fields, written once when the trigger is recorded
  typedef struct packed {
    logic [31:0] row;
    logic        sample;
    logic [15:0] pre;
    logic        pre_cut;
    logic [15:0] post;
    logic [7:0]  seq;
  } entry_t;

  entry_t [ENTRIES-1:0]  entry;
  logic [ENTRIES-1:0]    entry_clk;
  logic [ENTRIES-1:0]    entry_write;
  logic [ENTRIES-1:0]    used;
  logic [1:0][ENTRIES-1:0] done;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [1:0][INDEX_BITS-1:0] reader_ptr;
  logic [7:0]            next_seq;
  logic                  wr_row_high;

  logic [ENTRIES-1:0]    tail_hot;
  logic [ENTRIES-1:0]    head_hot;
  logic [1:0][ENTRIES-1:0] reader_hot;
  logic                  record;
  logic                  drop;
  logic                  free;
  logic                  clamp;
  entry_t                new_entry;
  entry_t [1:0]          reader_entry;

  logic [ENTRIES-1:0]    match_q;
  logic                  match_pending;
  logic [31:0]           match_row;

  // Step an index around the table
  function automatic logic [INDEX_BITS-1:0] step(input logic [INDEX_BITS-1:0] index);
    if (index == LAST_INDEX) begin
      return '0;
    end else begin
      return index + 1'b1;
    end
  endfunction

  // Decode the pointers, so that no read can pass the last entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      tail_hot[i] = (tail == INDEX_BITS'(i));
      head_hot[i] = (head == INDEX_BITS'(i));
      for (int k = 0; k < 2; k++) begin
        reader_hot[k][i] = (reader_ptr[k] == INDEX_BITS'(i));
      end
    end
  end

  // Record at the tail, drop when the tail entry is still in use
  assign record = trig_valid & !(|(used & tail_hot)) & !acq_start;
  assign drop = trig_valid & (|(used & tail_hot)) & !acq_start;
  assign free = |(used & done[0] & done[1] & head_hot);

  // Cut the pre count at row 0 until the row numbers have wrapped
  assign clamp = !row_wrapped & (trig_row < {16'd0, pre_rows});

  always_comb begin
    new_entry.row = trig_row;
    new_entry.sample = trig_sample;
    new_entry.pre_cut = clamp;
    new_entry.post = post_rows;
    new_entry.seq = next_seq;
    if (clamp) begin
      new_entry.pre = trig_row[15:0];
    end else begin
      new_entry.pre = pre_rows;
    end
  end

  // Entry banks, each behind its own clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_write[i] = record & (tail == i[INDEX_BITS-1:0]);

    amf_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    entry_t fields_q;

    always_ff @(posedge entry_clk[i]) begin
      fields_q <= new_entry;
    end

    assign entry[i] = fields_q;
  end

  // Occupancy and reader progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      done <= '0;
      head <= '0;
      tail <= '0;
      reader_ptr <= '0;
      table_used <= '0;
    end else if (acq_start) begin
      used <= '0;
      done <= '0;
      head <= '0;
      tail <= '0;
      reader_ptr <= '0;
      table_used <= '0;
    end else begin
      used <= (used | (tail_hot & {ENTRIES{record}})) & ~(head_hot & {ENTRIES{free}});
      if (record) begin
        tail <= step(tail);
      end
      if (free) begin
        head <= step(head);
      end
      for (int k = 0; k < 2; k++) begin
        done[k] <= (done[k] & ~(tail_hot & {ENTRIES{record}})) | (reader_hot[k] & {ENTRIES{entry_close[k]}});
        if (entry_close[k]) begin
          reader_ptr[k] <= step(reader_ptr[k]);
        end
      end
      table_used <= table_used + {4'd0, record} - {4'd0, free};
    end
  end

  // Present each reader's next entry
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      reader_entry[k] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        reader_entry[k] = reader_entry[k] | (entry[i] & {$bits(entry_t){reader_hot[k][i]}});
      end
      entry_valid[k] = |(used & ~done[k] & reader_hot[k]);
      entry_index[k] = reader_ptr[k];
      entry_row[k] = reader_entry[k].row;
      entry_sample[k] = reader_entry[k].sample;
      entry_pre[k] = reader_entry[k].pre;
      entry_pre_cut[k] = reader_entry[k].pre_cut;
      entry_post[k] = reader_entry[k].post;
      entry_seq[k] = reader_entry[k].seq;
    end
  end

  // Sequence numbers, the drop count and the wrap of the row numbers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_seq <= '0;
      last_seq <= '0;
      seq_valid <= 1'b0;
      dropped_triggers <= '0;
      trigger_dropped <= 1'b0;
      wr_row_high <= 1'b0;
      row_wrapped <= 1'b0;
    end else begin
      if (record) begin
        next_seq <= next_seq + 8'd1;
        last_seq <= next_seq;
        seq_valid <= 1'b1;
      end
      if (acq_start) begin
        dropped_triggers <= '0;
      end else if (drop) begin
        dropped_triggers <= dropped_triggers + 32'd1;
      end
      trigger_dropped <= (trigger_dropped & !status_clear) | drop;
      wr_row_high <= wr_row[31] & !acq_start;
      row_wrapped <= (row_wrapped | (wr_row_high & !wr_row[31])) & !acq_start;
    end
  end

  // Look up a sequence number in two steps: match, then select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= '0;
      match_pending <= 1'b0;
      lookup_done <= 1'b0;
      lookup_found <= 1'b0;
      lookup_row <= '0;
    end else begin
      match_pending <= lookup_start;
      for (int i = 0; i < ENTRIES; i++) begin
        match_q[i] <= used[i] & (entry[i].seq == lookup_seq);
      end
      lookup_done <= match_pending;
      lookup_found <= (match_q != '0);
      lookup_row <= match_row;
    end
  end

  always_comb begin
    match_row = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match_row = match_row | ({32{match_q[i]}} & entry[i].row);
    end
  end

  // Sequence numbers are unique among used entries, and readers close only open entries
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(match_q));
  assert property (@(posedge clk) disable iff (!rst_n) entry_close[0] |-> entry_valid[0]);
  assert property (@(posedge clk) disable iff (!rst_n) entry_close[1] |-> entry_valid[1]);

endmodule
