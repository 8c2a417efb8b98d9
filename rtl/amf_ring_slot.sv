// Ring slot of a row
module amf_ring_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] row,
  input  logic [23:4] ring_rows,
  output logic        done,
  output logic [23:0] slot
);

  // The ring holds a multiple of 16 rows, so the low four bits of the row
  // pass straight through and only row[31:4] is divided, one bit a cycle.
  logic [27:0] dividend;
  logic [19:0] remainder;
  logic [3:0]  low_bits;
  logic [4:0]  count;
  logic        busy;
  logic [20:0] trial;
  logic [20:0] difference;

  // Shift in the next dividend bit and subtract when it fits
  assign trial = {remainder, dividend[27]};
  assign difference = trial - {1'b0, ring_rows};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend <= '0;
      remainder <= '0;
      low_bits <= '0;
      count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        dividend <= row[31:4];
        remainder <= '0;
        low_bits <= row[3:0];
        count <= 5'd27;
        busy <= 1'b1;
      end else if (busy) begin
        dividend <= {dividend[26:0], 1'b0};
        if (difference[20]) begin
          remainder <= trial[19:0];
        end else begin
          remainder <= difference[19:0];
        end
        count <= count - 5'd1;
        if (count == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign slot = {remainder, low_bits};

endmodule
