module bse_lane_ingress #(
  parameter LANE = 0
) (
  input clk,
  input reset,
  input scan_en,
  input upd_valid,
  input upd_ready,
  input [127:0] upd_data,
  input [1:0] epoch,
  input take,
  output accept,
  output reg valid_q,
  output reg [6:0] index_q,
  output reg side_q,
  output reg [1:0] level_q,
  output reg [1:0] op_q,
  output reg [63:0] entry_q,
  output reg [1:0] tag_q,
  output reg drop_q
);

  localparam [0:0] LANE_BIT = LANE;
  localparam OP_UNUSED = 2'd3;

  wire handshake = upd_valid & upd_ready;
  wire well_formed = upd_data[0] == LANE_BIT && upd_data[12:11] != OP_UNUSED;
  wire ingress_clk;

  assign accept = handshake & well_formed;

  always @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      drop_q <= 1'b0;
    end
    else begin
      valid_q <= accept | (valid_q & ~take);
      drop_q <= handshake & ~well_formed;
    end
  end

  // field decode, tagged with the epoch of the accepting cycle
  bse_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always @(posedge ingress_clk) begin
    index_q <= upd_data[7:1];
    side_q <= upd_data[8];
    level_q <= upd_data[10:9];
    op_q <= upd_data[12:11];
    entry_q <= upd_data[95:32];
    tag_q <= epoch;
  end

  assert property (@(posedge clk) disable iff (reset) !accept || !valid_q || take)
    else $error("ingress register overwritten");

endmodule
