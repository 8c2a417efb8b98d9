// Return buffer of one reader
module amf_read_return #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Window state from the request side
  input  logic             launch,
  input  logic             busy,
  input  logic             cut,
  input  logic [3:0]       credits,

  // Beats from the port, already in the owner's format
  input  logic             ret_valid,
  input  logic [WIDTH-1:0] ret_word,
  output logic             row_popped,

  // Items in window order
  output logic             item_valid,
  input  logic             item_ready,
  output logic             item_row,
  output logic [WIDTH-1:0] item_data,
  output logic             item_last,
  output logic             item_cut
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0]            entry_write;
  logic [2:0]                  write_ptr;
  logic [2:0]                  read_ptr;
  logic [3:0]                  count;
  logic                        window_open;
  logic                        load;
  logic                        pop;
  logic                        final_row;
  logic                        token;
  logic                        item_clk;

  // Write each beat into its own gated entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = ret_valid & (write_ptr == i[2:0]);

    amf_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] word_q;

    always_ff @(posedge entry_clk[i]) begin
      word_q <= ret_word;
    end

    assign entry[i] = word_q;
  end

  // Rows granted but not yet popped are 8 less the credits, so the request
  // side being done and one such row left marks the window's last row.
  assign load = !item_valid | item_ready;
  assign pop = load & (count != '0);
  assign final_row = window_open & !busy & (credits == 4'd7);
  assign token = load & (count == '0) & window_open & !busy & (credits == 4'd8);
  assign row_popped = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      window_open <= 1'b0;
      item_valid <= 1'b0;
      item_row <= 1'b0;
      item_last <= 1'b0;
      item_cut <= 1'b0;
    end else begin
      if (ret_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, ret_valid} - {3'd0, pop};

      // Open at launch, close with the item that ends the window
      if (launch) begin
        window_open <= 1'b1;
      end else if ((pop & final_row) | token) begin
        window_open <= 1'b0;
      end

      if (load) begin
        item_valid <= pop | token;
        item_row <= pop;
        item_last <= (pop & final_row) | token;
        item_cut <= cut;
      end
    end
  end

  // Read the oldest entry into the item register
  amf_clock_gate u_item_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_data <= entry[read_ptr];
  end

  // Buffer never overruns, because reads are granted against credits
  assert property (@(posedge clk) disable iff (!rst_n) ret_valid |-> (count < 4'd8) || pop);

endmodule
