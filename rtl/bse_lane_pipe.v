module bse_lane_pipe #(
  parameter LANE = 0,
  parameter FWD_DEPTH = 2
) (
  input clk,
  input reset,
  input scan_en,
  input lane_enable,
  output ready,

  input accept,
  input ingress_valid,
  input [6:0] ingress_index,
  input ingress_side,
  input [1:0] ingress_level,
  input [1:0] ingress_op,
  input [63:0] ingress_entry,
  input [1:0] ingress_tag,
  output ingress_take,

  output table_valid,
  output table_sweep,
  output [6:0] table_index,
  output [1:0] table_tag,
  input table_copy,

  output [1:0] phase,
  input [2:0] reserve,
  input sweep_request,
  input [6:0] sweep_index,
  input [1:0] snap_epoch,
  output snap_ops_ahead,
  output snap_ops_landing,
  output copy_busy,

  output macro_enable,
  output macro_write,
  output [6:0] macro_address,
  output [511:0] macro_write_data,
  input [511:0] macro_read_data,

  output reg copy_valid_q,
  output [7:0] copy_instrument,
  output reg [511:0] copy_record_q,
  output reg init_done_q,
  output event_update,
  output reg event_hit_q,
  output event_copy_update,
  output event_copy_sweep
);

  localparam [0:0] LANE_BIT = LANE;

  // port schedule
  reg [1:0] phase_q;
  reg [6:0] init_index_q;

  // decode stage
  reg decode_update_q;
  reg decode_sweep_q;
  reg [6:0] decode_index_q;
  reg decode_side_q;
  reg [1:0] decode_level_q;
  reg [1:0] decode_op_q;
  reg [63:0] decode_entry_q;
  reg [1:0] decode_tag_q;
  reg decode_snap_q;

  // forward stage
  reg forward_update_q;
  reg forward_sweep_q;
  reg forward_copy_q;
  reg forward_select_result_q;
  reg forward_select_macro_q;
  reg [FWD_DEPTH-1:0] forward_select_window_q;
  reg [FWD_DEPTH-1:0] forward_slot_q;
  reg [6:0] forward_index_q;
  reg forward_side_q;
  reg [1:0] forward_level_q;
  reg [1:0] forward_op_q;
  reg [63:0] forward_entry_q;

  // result and write-back
  reg [FWD_DEPTH-1:0] result_slot_q;
  reg [6:0] result_index_q;
  reg [511:0] result_record_q;
  reg [FWD_DEPTH-1:0] write_slot_q;
  reg [6:0] write_index_q;

  // forwarding window
  reg [FWD_DEPTH-1:0] window_valid_q;
  wire [512 * FWD_DEPTH - 1:0] window_records;

  reg copy_sweep_q;
  reg [6:0] copy_index_q;

  wire even = ~phase_q[0];
  wire next_even = phase_q[0];

  always @(posedge clk) begin
    if (reset)
      phase_q <= 2'd0;
    else
      phase_q <= phase_q + 2'd1;
  end

  assign phase = phase_q;

  // init pass, one address per cycle
  always @(posedge clk) begin
    if (reset) begin
      init_index_q <= 7'd0;
      init_done_q <= 1'b0;
    end
    else if (!init_done_q) begin
      init_index_q <= init_index_q + 7'd1;
      init_done_q <= &init_index_q;
    end
  end

  // slot of the next cycle: an even slot goes to the ingress op unless the
  // sweeper reserved it, an odd slot only to an op that coalesces with the
  // update now in decode
  wire coalesce = decode_update_q && ingress_index == decode_index_q;
  wire new_slot_free = even ? ~reserve[1] : ~reserve[2];
  wire sweep_take = next_even && sweep_request && !ingress_take;

  assign ingress_take = ingress_valid && (next_even ? ~reserve[0] : coalesce);

  // an op accepted now must reach decode in the even slot two or three
  // cycles ahead, without a reservation in the way
  assign ready = ~reset && lane_enable && init_done_q && (!ingress_valid || ingress_take) && new_slot_free;

  // decode
  wire decode_clk;
  wire decode_valid = decode_update_q | decode_sweep_q;
  wire forward_match = forward_update_q && forward_index_q == decode_index_q;
  wire [FWD_DEPTH-1:0] window_match;
  wire window_hit = |window_match;
  wire [FWD_DEPTH-1:0] window_free = ~window_valid_q & (window_valid_q + 1'b1);
  wire allocate = decode_update_q && !window_hit;
  wire [FWD_DEPTH-1:0] decode_slot = window_hit ? window_match : window_free;
  wire decode_read = decode_valid && !window_hit;

  always @(posedge clk) begin
    if (reset) begin
      decode_update_q <= 1'b0;
      decode_sweep_q <= 1'b0;
    end
    else begin
      decode_update_q <= ingress_take;
      decode_sweep_q <= sweep_take;
    end
  end

  always @(posedge clk) begin
    if (ingress_take)
      decode_index_q <= ingress_index;
    else if (sweep_take)
      decode_index_q <= sweep_index;
  end

  bse_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (ingress_take),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always @(posedge decode_clk) begin
    decode_side_q <= ingress_side;
    decode_level_q <= ingress_level;
    decode_op_q <= ingress_op;
    decode_entry_q <= ingress_entry;
    decode_tag_q <= ingress_tag;
  end

  assign table_valid = decode_valid;
  assign table_sweep = decode_sweep_q;
  assign table_index = decode_index_q;
  assign table_tag = decode_sweep_q ? snap_epoch : decode_tag_q;

  // forward
  wire forward_clk;
  wire [511:0] forward_record;
  wire [511:0] merged_record;
  reg [511:0] window_selected;
  integer select_slot;

  always @(posedge clk) begin
    if (reset) begin
      forward_update_q <= 1'b0;
      forward_sweep_q <= 1'b0;
      forward_copy_q <= 1'b0;
      forward_select_result_q <= 1'b0;
      forward_select_macro_q <= 1'b0;
      forward_select_window_q <= {FWD_DEPTH{1'b0}};
      forward_slot_q <= {FWD_DEPTH{1'b0}};
    end
    else begin
      forward_update_q <= decode_update_q;
      forward_sweep_q <= decode_sweep_q;
      forward_copy_q <= table_copy;
      forward_select_result_q <= decode_valid && forward_match;
      forward_select_macro_q <= decode_read;
      forward_select_window_q <= decode_valid && !forward_match ? window_match : {FWD_DEPTH{1'b0}};
      forward_slot_q <= decode_update_q ? decode_slot : {FWD_DEPTH{1'b0}};
    end
  end

  always @(posedge clk) begin
    forward_index_q <= decode_index_q;
  end

  bse_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (decode_update_q),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always @(posedge forward_clk) begin
    forward_side_q <= decode_side_q;
    forward_level_q <= decode_level_q;
    forward_op_q <= decode_op_q;
    forward_entry_q <= decode_entry_q;
  end

  // newest copy of the record: result register, window entry or macro data
  always @(*) begin
    window_selected = 512'd0;
    for (select_slot = 0; select_slot < FWD_DEPTH; select_slot = select_slot + 1)
      window_selected = window_selected
                      | ({512{forward_select_window_q[select_slot]}} & window_records[512 * select_slot +: 512]);
  end

  assign forward_record = ({512{forward_select_macro_q}} & macro_read_data)
                        | ({512{forward_select_result_q}} & result_record_q)
                        | window_selected;

  bse_book_merge u_merge (
    .record_in  (forward_record),
    .side       (forward_side_q),
    .level      (forward_level_q),
    .op         (forward_op_q),
    .entry      (forward_entry_q),
    .record_out (merged_record)
  );

  // result register, closing the loop from the merge back into the merge
  wire result_clk;

  always @(posedge clk) begin
    if (reset)
      result_slot_q <= {FWD_DEPTH{1'b0}};
    else
      result_slot_q <= forward_slot_q;
  end

  bse_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (forward_update_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    result_index_q <= forward_index_q;
    result_record_q <= merged_record;
  end

  // window entries: tag set at allocation, record loaded with the result
  // register; an entry stays while an op in decode or forward refers to it,
  // and until the write-back of an even op has landed
  wire [FWD_DEPTH-1:0] refer_decode = (decode_valid ? window_match : {FWD_DEPTH{1'b0}})
                                    | (allocate ? window_free : {FWD_DEPTH{1'b0}});
  wire [FWD_DEPTH-1:0] refer_result = even ? result_slot_q : {FWD_DEPTH{1'b0}};

  always @(posedge clk) begin
    if (reset)
      window_valid_q <= {FWD_DEPTH{1'b0}};
    else
      window_valid_q <= refer_decode | forward_slot_q | refer_result;
  end

  genvar s;
  generate
    for (s = 0; s < FWD_DEPTH; s = s + 1) begin : g_window
      reg [6:0] tag_q;
      reg [511:0] record_q;
      wire entry_clk;

      always @(posedge clk) begin
        if (allocate && window_free[s])
          tag_q <= decode_index_q;
      end

      bse_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (forward_slot_q[s]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        record_q <= merged_record;
      end

      assign window_match[s] = window_valid_q[s] && tag_q == decode_index_q;
      assign window_records[512 * s +: 512] = record_q;
    end
  endgenerate

  // write-back in the odd cycle after the result of an even op; its window
  // entry also holds an odd op that coalesced with it
  reg [511:0] window_write_record;
  integer write_slot;
  wire write_valid = |write_slot_q;

  always @(posedge clk) begin
    if (reset)
      write_slot_q <= {FWD_DEPTH{1'b0}};
    else
      write_slot_q <= refer_result;
  end

  always @(posedge clk) begin
    write_index_q <= result_index_q;
  end

  always @(*) begin
    window_write_record = 512'd0;
    for (write_slot = 0; write_slot < FWD_DEPTH; write_slot = write_slot + 1)
      window_write_record = window_write_record
                          | ({512{write_slot_q[write_slot]}} & window_records[512 * write_slot +: 512]);
  end

  // the init pass writes zeros, because no window entry is selected then
  assign macro_enable = ~init_done_q | write_valid | decode_read;
  assign macro_write = ~init_done_q | write_valid;
  assign macro_address = ~init_done_q ? init_index_q : write_valid ? write_index_q : decode_index_q;
  assign macro_write_data = window_write_record;

  // copy register, the pre-merge record
  wire copy_clk;

  always @(posedge clk) begin
    if (reset) begin
      copy_valid_q <= 1'b0;
      copy_sweep_q <= 1'b0;
    end
    else begin
      copy_valid_q <= forward_copy_q;
      copy_sweep_q <= forward_sweep_q;
    end
  end

  bse_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (forward_copy_q),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    copy_index_q <= forward_index_q;
    copy_record_q <= forward_record;
  end

  assign copy_instrument = {copy_index_q, LANE_BIT};

  // snapshot progress
  wire decode_snap = decode_update_q && decode_tag_q == snap_epoch;

  always @(posedge clk) begin
    if (reset)
      decode_snap_q <= 1'b0;
    else
      decode_snap_q <= decode_snap;
  end

  assign snap_ops_ahead = ingress_valid && ingress_tag == snap_epoch;
  assign snap_ops_landing = decode_snap | decode_snap_q;
  assign copy_busy = decode_sweep_q | forward_copy_q | copy_valid_q;

  // events
  always @(posedge clk) begin
    if (reset)
      event_hit_q <= 1'b0;
    else
      event_hit_q <= decode_update_q && window_hit;
  end

  assign event_update = decode_update_q;
  assign event_copy_update = copy_valid_q & ~copy_sweep_q;
  assign event_copy_sweep = copy_valid_q & copy_sweep_q;

  // an update accepted at cycle c enters decode at c+2 or c+3, and its
  // write-back follows three cycles after an even decode slot, two after an
  // odd one, so it lands by c+6
  assert property (@(posedge clk) disable iff (reset)
      !$past(accept, 6)
        || $past(ingress_take, 5) && !$past(phase_q[0], 4) && $past(write_valid, 1)
        || $past(ingress_take, 5) && $past(phase_q[0], 4) && $past(write_valid, 2)
        || !$past(ingress_take, 5) && $past(ingress_take, 4) && !$past(phase_q[0], 3) && write_valid
        || !$past(ingress_take, 5) && $past(ingress_take, 4) && $past(phase_q[0], 3) && $past(write_valid, 1))
    else $error("update not written back within six cycles of acceptance");

  assert property (@(posedge clk) disable iff (reset) !allocate || |window_free)
    else $error("forwarding window overflow");

  assert property (@(posedge clk) disable iff (reset) even || !decode_valid || decode_update_q && window_hit)
    else $error("odd decode slot without a coalescing update");

  assert property (@(posedge clk) disable iff (reset) !decode_valid || !forward_match || window_hit)
    else $error("op in forward without a window entry");

  assert property (@(posedge clk) disable iff (reset) $onehot0(window_match))
    else $error("instrument held twice in the window");

endmodule
