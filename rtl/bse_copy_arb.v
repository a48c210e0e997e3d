module bse_copy_arb (
  input clk,
  input reset,
  input scan_en,
  input copy0_valid,
  input [7:0] copy0_instrument,
  input [511:0] copy0_record,
  input copy1_valid,
  input [7:0] copy1_instrument,
  input [511:0] copy1_record,
  output append_valid,
  output [7:0] append_instrument,
  output [511:0] append_record,
  output idle
);
  wire [1:0] copy_valid;
  wire [519:0] copy_entry [0:1];
  wire [1:0] take;
  wire [519:0] head_entry [0:1];
  wire [1:0] head_valid;
  reg turn;

  assign copy_valid = {copy1_valid, copy0_valid};
  assign copy_entry[0] = {copy0_instrument, copy0_record};
  assign copy_entry[1] = {copy1_instrument, copy1_record};

  // two-entry queue per lane, entry 0 is the head
  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_queue
      reg valid0_q;
      reg valid1_q;
      reg [519:0] entry0_q;
      reg [519:0] entry1_q;
      wire push;
      wire remaining;
      wire load0_in;
      wire load0_shift;
      wire load1_in;
      wire gate0_enable;
      wire gate1_enable;
      wire entry0_clk;
      wire entry1_clk;

      assign push = copy_valid[lane] & ~reset;
      assign remaining = take[lane] ? valid1_q : valid0_q;
      assign load0_shift = take[lane] & valid1_q & ~reset;
      assign load0_in = push & ~remaining;
      assign load1_in = push & remaining;

      always @(posedge clk) begin
        if (reset) begin
          valid0_q <= 1'b0;
          valid1_q <= 1'b0;
        end
        else begin
          valid0_q <= remaining | push;
          valid1_q <= remaining & push;
        end
      end

      // entry registers
      assign gate0_enable = reset | load0_in | load0_shift;
      assign gate1_enable = reset | load1_in;

      bse_clock_gate u_entry0_gate (
        .clk(clk),
        .enable(gate0_enable),
        .test_enable(scan_en),
        .gated_clk(entry0_clk)
      );

      bse_clock_gate u_entry1_gate (
        .clk(clk),
        .enable(gate1_enable),
        .test_enable(scan_en),
        .gated_clk(entry1_clk)
      );

      always @(posedge entry0_clk) begin
        entry0_q <= ({520{load0_in}} & copy_entry[lane]) | ({520{load0_shift}} & entry1_q);
      end

      always @(posedge entry1_clk) begin
        entry1_q <= {520{~reset}} & copy_entry[lane];
      end

      assign head_valid[lane] = valid0_q;
      assign head_entry[lane] = entry0_q;

      // the lanes cannot be held, so a third record would be lost
      always @(posedge clk) begin
        if (!reset) begin
          assert (!(push && valid1_q && !take[lane]))
            else $error("copy queue %0d overflow", lane);
        end
      end
    end
  endgenerate

  // alternate between the lanes when both have a record
  assign take[0] = head_valid[0] & ~reset & (~head_valid[1] | ~turn);
  assign take[1] = head_valid[1] & ~reset & (~head_valid[0] | turn);

  always @(posedge clk) begin
    if (reset)
      turn <= 1'b0;
    else if (take[0])
      turn <= 1'b1;
    else if (take[1])
      turn <= 1'b0;
  end

  // append bus, zero when nothing is taken
  assign append_valid = take[0] | take[1];
  assign {append_instrument, append_record} = ({520{take[0]}} & head_entry[0]) | ({520{take[1]}} & head_entry[1]);

  assign idle = ~head_valid[0] & ~head_valid[1];
endmodule
