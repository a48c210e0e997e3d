module bse_book_merge (
  input [511:0] record_in,
  input side,
  input [1:0] level,
  input [1:0] op,
  input [63:0] entry,
  output [511:0] record_out
);

  localparam OP_INSERT = 2'd1;
  localparam OP_DELETE = 2'd2;

  wire insert = op == OP_INSERT;
  wire delete = op == OP_DELETE;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_entry
      localparam [1:0] J = k % 4;
      wire [63:0] current = record_in[64 * k +: 64];
      wire [63:0] above;
      wire [63:0] below;
      wire on_side = side == (k >= 4);
      wire at_level = level == J;
      wire past_level = J > level;
      reg [63:0] merged;

      // the entry one level better, and one level worse, on the same side
      if (J == 0) begin : g_best
        assign above = 64'd0;
      end
      else begin : g_above
        assign above = record_in[64 * (k - 1) +: 64];
      end

      if (J == 3) begin : g_worst
        assign below = 64'd0;
      end
      else begin : g_below
        assign below = record_in[64 * (k + 1) +: 64];
      end

      always @(*) begin
        merged = current;
        if (at_level)
          merged = delete ? below : entry;
        else if (past_level && insert)
          merged = above;
        else if (past_level && delete)
          merged = below;
      end

      assign record_out[64 * k +: 64] = on_side ? merged : current;
    end
  endgenerate

endmodule
