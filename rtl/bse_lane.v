module bse_lane #(
  parameter LANE = 0,
  parameter FWD_DEPTH = 2
) (
  input clk,
  input reset,
  input scan_en,
  input upd_valid,
  output upd_ready,
  input [127:0] upd_data,
  input lane_enable,
  input [1:0] epoch,
  input snap_open,
  input [1:0] snap_epoch,
  output lane_snap_done,
  output copy_valid,
  output [7:0] copy_instrument,
  output [511:0] copy_record,
  output init_done,
  output event_update,
  output event_hit,
  output event_copy_update,
  output event_copy_sweep,
  output event_drop
);

  wire accept;
  wire ingress_valid;
  wire [6:0] ingress_index;
  wire ingress_side;
  wire [1:0] ingress_level;
  wire [1:0] ingress_op;
  wire [63:0] ingress_entry;
  wire [1:0] ingress_tag;
  wire ingress_take;

  wire table_valid;
  wire table_sweep;
  wire [6:0] table_index;
  wire [1:0] table_tag;
  wire table_copy;
  wire [127:0] candidate;
  wire candidate_any;

  wire [1:0] phase;
  wire [2:0] reserve;
  wire sweep_request;
  wire [6:0] sweep_index;
  wire snap_ops_ahead;
  wire snap_ops_landing;
  wire copy_busy;

  wire macro_enable;
  wire macro_write;
  wire [6:0] macro_address;
  wire [511:0] macro_write_data;
  wire [511:0] macro_read_data;

  bse_lane_ingress #(
    .LANE (LANE)
  ) u_ingress (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .upd_valid (upd_valid),
    .upd_ready (upd_ready),
    .upd_data  (upd_data),
    .epoch     (epoch),
    .take      (ingress_take),
    .accept    (accept),
    .valid_q   (ingress_valid),
    .index_q   (ingress_index),
    .side_q    (ingress_side),
    .level_q   (ingress_level),
    .op_q      (ingress_op),
    .entry_q   (ingress_entry),
    .tag_q     (ingress_tag),
    .drop_q    (event_drop)
  );

  bse_lane_pipe #(
    .LANE      (LANE),
    .FWD_DEPTH (FWD_DEPTH)
  ) u_pipe (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .lane_enable       (lane_enable),
    .ready             (upd_ready),
    .accept            (accept),
    .ingress_valid     (ingress_valid),
    .ingress_index     (ingress_index),
    .ingress_side      (ingress_side),
    .ingress_level     (ingress_level),
    .ingress_op        (ingress_op),
    .ingress_entry     (ingress_entry),
    .ingress_tag       (ingress_tag),
    .ingress_take      (ingress_take),
    .table_valid       (table_valid),
    .table_sweep       (table_sweep),
    .table_index       (table_index),
    .table_tag         (table_tag),
    .table_copy        (table_copy),
    .phase             (phase),
    .reserve           (reserve),
    .sweep_request     (sweep_request),
    .sweep_index       (sweep_index),
    .snap_epoch        (snap_epoch),
    .snap_ops_ahead    (snap_ops_ahead),
    .snap_ops_landing  (snap_ops_landing),
    .copy_busy         (copy_busy),
    .macro_enable      (macro_enable),
    .macro_write       (macro_write),
    .macro_address     (macro_address),
    .macro_write_data  (macro_write_data),
    .macro_read_data   (macro_read_data),
    .copy_valid_q      (copy_valid),
    .copy_instrument   (copy_instrument),
    .copy_record_q     (copy_record),
    .init_done_q       (init_done),
    .event_update      (event_update),
    .event_hit_q       (event_hit),
    .event_copy_update (event_copy_update),
    .event_copy_sweep  (event_copy_sweep)
  );

  bse_epoch_table u_epoch_table (
    .clk             (clk),
    .reset           (reset),
    .access_valid    (table_valid),
    .access_sweep    (table_sweep),
    .access_index    (table_index),
    .access_tag      (table_tag),
    .access_copy     (table_copy),
    .snap_epoch      (snap_epoch),
    .candidate       (candidate),
    .candidate_any_q (candidate_any)
  );

  bse_sweeper u_sweeper (
    .clk              (clk),
    .reset            (reset),
    .phase            (phase),
    .init_done        (init_done),
    .snap_open        (snap_open),
    .candidate        (candidate),
    .candidate_any    (candidate_any),
    .snap_ops_ahead   (snap_ops_ahead),
    .snap_ops_landing (snap_ops_landing),
    .copy_busy        (copy_busy),
    .reserve          (reserve),
    .request          (sweep_request),
    .index            (sweep_index),
    .lane_snap_done_q (lane_snap_done)
  );

  // one macro per side and level, entry k of the record
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_macro
      bse_sram_128x64 u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (macro_enable),
        .write      (macro_write),
        .address    (macro_address),
        .write_data (macro_write_data[64 * k +: 64]),
        .read_data  (macro_read_data[64 * k +: 64])
      );
    end
  endgenerate

endmodule
