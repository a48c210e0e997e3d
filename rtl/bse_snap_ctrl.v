module bse_snap_ctrl (
  input clk,
  input reset,
  input scan_en,
  input ts_tick,
  input [63:0] ts_time,
  input tick_enable,
  input [1:0] lane_snap_done,
  input copy_idle,
  input write_idle,
  input drained,
  output [31:0] epoch_count,
  output snap_open,
  output [1:0] snap_epoch,
  output fill_set,
  output [1:0] set_full,
  output drain_set,
  output drain_pending,
  output [63:0] drain_time,
  output [31:0] drain_epoch,
  output event_tick_drop,
  output event_snapshot,
  output [31:0] max_latency
);
  reg [31:0] epoch_q;
  reg open_q;
  reg [1:0] snap_epoch_q;
  reg fill_set_q;
  reg drain_set_q;
  reg [1:0] full_q;
  reg [1:0] armed_q;
  reg lanes_done_q;
  reg tick_drop_q;
  reg [31:0] latency_q;
  reg [31:0] max_latency_q;
  wire tick_accept;
  wire complete;
  wire [95:0] header_data;
  wire [95:0] header_q [0:1];

  // tick acceptance
  assign tick_accept = ts_tick & tick_enable & ~open_q & ~full_q[fill_set_q] & ~reset;

  always @(posedge clk) begin
    if (reset)
      epoch_q <= 32'd0;
    else if (tick_accept)
      epoch_q <= epoch_q + 32'd1;
  end

  always @(posedge clk) begin
    if (reset)
      tick_drop_q <= 1'b0;
    else
      tick_drop_q <= ts_tick & ~tick_accept;
  end

  // completion
  // lane_snap_done is registered in the lane, so its first value after the
  // tick still reflects the old snapshot; it is only trusted two cycles in,
  // and taken through one more register so that a copy shown in the cycle
  // the lane reports done is already in its queue
  always @(posedge clk) begin
    if (reset) begin
      armed_q <= 2'b00;
      lanes_done_q <= 1'b0;
    end
    else begin
      armed_q <= {armed_q[0] & open_q, open_q & ~complete};
      lanes_done_q <= lane_snap_done[0] & lane_snap_done[1];
    end
  end

  assign complete = open_q & armed_q[1] & lanes_done_q & copy_idle & write_idle;

  always @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      snap_epoch_q <= 2'd0;
    end
    else if (tick_accept) begin
      open_q <= 1'b1;
      snap_epoch_q <= epoch_q[1:0];
    end
    else if (complete) begin
      open_q <= 1'b0;
    end
  end

  // set states
  always @(posedge clk) begin
    if (reset) begin
      fill_set_q <= 1'b0;
      drain_set_q <= 1'b0;
      full_q <= 2'b00;
    end
    else begin
      if (complete)
        fill_set_q <= ~fill_set_q;
      if (drained)
        drain_set_q <= ~drain_set_q;
      if (complete && !fill_set_q)
        full_q[0] <= 1'b1;
      else if (drained && !drain_set_q)
        full_q[0] <= 1'b0;
      if (complete && fill_set_q)
        full_q[1] <= 1'b1;
      else if (drained && drain_set_q)
        full_q[1] <= 1'b0;
    end
  end

  // tick to complete latency
  always @(posedge clk) begin
    if (reset)
      latency_q <= 32'd0;
    else if (tick_accept)
      latency_q <= 32'd1;
    else if (open_q)
      latency_q <= latency_q + 32'd1;
  end

  always @(posedge clk) begin
    if (reset)
      max_latency_q <= 32'd0;
    else if (complete && latency_q > max_latency_q)
      max_latency_q <= latency_q;
  end

  // tick time and epoch of each set
  assign header_data = {96{~reset}} & {epoch_q, ts_time};

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_header
      reg [95:0] data_q;
      wire header_clk;
      wire header_enable;

      assign header_enable = reset | (tick_accept & (fill_set_q == k));

      bse_clock_gate u_header_gate (
        .clk(clk),
        .enable(header_enable),
        .test_enable(scan_en),
        .gated_clk(header_clk)
      );

      always @(posedge header_clk) begin
        data_q <= header_data;
      end

      assign header_q[k] = data_q;
    end
  endgenerate

  assign {drain_epoch, drain_time} = drain_set_q ? header_q[1] : header_q[0];

  assign epoch_count = epoch_q;
  assign snap_open = open_q;
  assign snap_epoch = snap_epoch_q;
  assign fill_set = fill_set_q;
  assign set_full = full_q;
  assign drain_set = drain_set_q;
  assign drain_pending = full_q[drain_set_q];
  assign event_tick_drop = tick_drop_q;
  assign event_snapshot = complete;
  assign max_latency = max_latency_q;
endmodule
