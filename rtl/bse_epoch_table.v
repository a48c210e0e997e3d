module bse_epoch_table (
  input clk,
  input reset,
  input access_valid,
  input access_sweep,
  input [6:0] access_index,
  input [1:0] access_tag,
  output access_copy,
  input [1:0] snap_epoch,
  output [127:0] candidate,
  output reg candidate_any_q
);

  wire [255:0] copied_all;
  wire [255:0] modified_all;
  wire [1:0] copied = copied_all[2 * access_index +: 2];
  wire [1:0] modified = modified_all[2 * access_index +: 2];
  wire [1:0] previous_tag = access_tag - 2'd1;
  wire clean = copied == modified;

  // an update takes a clean entry or one left over from the epoch before,
  // a sweeper op takes an entry still dirty for the open snapshot
  wire update_takes = clean || modified == previous_tag;
  wire sweep_takes = !clean && modified == access_tag;
  wire write = access_valid && (access_sweep ? sweep_takes : update_takes);
  wire [1:0] copied_next = access_sweep ? access_tag : previous_tag;
  wire [1:0] modified_next = access_sweep ? modified : access_tag;

  assign access_copy = access_valid && !clean && modified == (access_sweep ? access_tag : previous_tag);

  genvar i;
  generate
    for (i = 0; i < 128; i = i + 1) begin : g_entry
      reg [1:0] copied_q;
      reg [1:0] modified_q;

      always @(posedge clk) begin
        if (reset) begin
          copied_q <= 2'd0;
          modified_q <= 2'd0;
        end
        else if (write && access_index == i) begin
          copied_q <= copied_next;
          modified_q <= modified_next;
        end
      end

      assign copied_all[2 * i +: 2] = copied_q;
      assign modified_all[2 * i +: 2] = modified_q;
      assign candidate[i] = copied_q != modified_q && modified_q == snap_epoch;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      candidate_any_q <= 1'b0;
    else
      candidate_any_q <= |candidate;
  end

  // a dirty entry is modified in the current epoch or the one just closed
  assert property (@(posedge clk) disable iff (reset)
      !access_valid || access_sweep || clean || modified == access_tag || modified == previous_tag)
    else $error("epoch table entry out of range");

endmodule
