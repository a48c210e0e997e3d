module bse_sweeper (
  input clk,
  input reset,
  input [1:0] phase,
  input init_done,
  input snap_open,
  input [127:0] candidate,
  input candidate_any,
  input snap_ops_ahead,
  input snap_ops_landing,
  input copy_busy,
  output [2:0] reserve,
  output request,
  output [6:0] index,
  output reg lane_snap_done_q
);

  reg snap_open_q;
  reg [2:0] reserve_q;

  // candidates and the snapshot epoch are valid from the second open cycle
  wire active = snap_open && snap_open_q && init_done;
  wire have_work = active && candidate_any;

  always @(posedge clk) begin
    if (reset)
      snap_open_q <= 1'b0;
    else
      snap_open_q <= snap_open;
  end

  // reserve[k] holds slot t+1+k, so ready sees three slots ahead, and the
  // slot decided now is t+4, which has the phase of this cycle
  always @(posedge clk) begin
    if (reset)
      reserve_q <= 3'd0;
    else
      reserve_q <= {have_work && phase == 2'd0, reserve_q[2:1]};
  end

  assign reserve = reserve_q;

  // lowest candidate first, by a tree of found flags and indices
  wire [255:1] found_tree;
  wire [7 * 256 - 1:7] index_tree;

  genvar n;
  generate
    for (n = 128; n < 256; n = n + 1) begin : g_leaf
      localparam [6:0] LEAF_INDEX = n - 128;
      assign found_tree[n] = candidate[LEAF_INDEX];
      assign index_tree[7 * n +: 7] = LEAF_INDEX;
    end
    for (n = 1; n < 128; n = n + 1) begin : g_node
      assign found_tree[n] = found_tree[2 * n] | found_tree[2 * n + 1];
      assign index_tree[7 * n +: 7] = found_tree[2 * n] ? index_tree[14 * n +: 7] : index_tree[14 * n + 7 +: 7];
    end
  endgenerate

  // no update of the snapshot epoch may still wait ahead of the decode stage
  assign request = active && found_tree[1] && !snap_ops_ahead;
  assign index = index_tree[13:7];

  always @(posedge clk) begin
    if (reset)
      lane_snap_done_q <= 1'b0;
    else
      lane_snap_done_q <= active && !candidate_any && !snap_ops_ahead && !snap_ops_landing && !copy_busy;
  end

endmodule
