module bse_drain (
  input clk,
  input reset,
  input scan_en,
  input drain_enable,
  input drain_pending,
  input drain_set,
  input [63:0] drain_time,
  input [31:0] drain_epoch,
  input [8:0] drain_count,
  output read_valid,
  output read_set,
  output [7:0] read_address,
  output [1:0] read_slice,
  input [127:0] read_data,
  input [7:0] read_instrument,
  output snap_valid,
  input snap_ready,
  output [127:0] snap_data,
  output [31:0] snap_header,
  output drain_busy,
  output drained,
  output event_drain_record
);
  reg busy_q;
  reg issuing_q;
  reg [8:0] left_q;
  reg [7:0] index_q;
  reg [1:0] beat_q;
  reg [2:0] used_q;
  reg [15:0] epoch_low_q;
  reg read_valid_q;
  reg read_set_q;
  reg [7:0] read_address_q;
  reg [1:0] read_slice_q;
  reg last_a_q;
  reg valid_b_q;
  reg last_b_q;
  reg [1:0] beat_b_q;
  reg valid_c_q;
  reg last_c_q;
  reg [1:0] beat_c_q;
  reg [7:0] instrument_c_q;
  reg out_valid_q;
  reg [139:0] out_q;
  reg [1:0] stored_q;
  reg [1:0] write_pointer_q;
  reg [1:0] read_pointer_q;
  wire [139:0] store_q [0:2];
  wire out_free;
  wire from_store;
  wire bypass;
  wire store;
  wire out_enable;
  wire out_clk;
  wire take_store;
  wire take_write;
  wire start;
  wire issue;
  wire last_beat;
  wire pop;
  wire write;
  wire [139:0] header_entry;
  wire [139:0] record_entry;
  wire [139:0] write_entry;

  // entry layout: kind, last, beat, instrument, data
  assign pop = out_valid_q & snap_ready & ~reset;
  assign start = ~busy_q & drain_pending & drain_enable & ~reset;
  assign last_beat = (left_q == 9'd1) & (beat_q == 2'd3);

  // the output queue holds four beats, and a beat read now reaches it four
  // cycles later, so a read is issued only against a free place, counting
  // the place that the beat taken in this cycle leaves
  assign issue = issuing_q & (~used_q[2] | pop) & ~reset;

  always @(posedge clk) begin
    if (reset)
      used_q <= 3'd0;
    else
      used_q <= used_q + {2'd0, start | issue} - {2'd0, pop};
  end

  // drain sequence
  always @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      issuing_q <= 1'b0;
      left_q <= 9'd0;
      index_q <= 8'd0;
      beat_q <= 2'd0;
      epoch_low_q <= 16'd0;
    end
    else if (start) begin
      busy_q <= 1'b1;
      issuing_q <= drain_count != 9'd0;
      left_q <= drain_count;
      index_q <= 8'd0;
      beat_q <= 2'd0;
      epoch_low_q <= drain_epoch[15:0];
    end
    else begin
      if (drained)
        busy_q <= 1'b0;
      if (issue) begin
        beat_q <= beat_q + 2'd1;
        if (beat_q == 2'd3) begin
          index_q <= index_q + 8'd1;
          left_q <= left_q - 9'd1;
        end
        if (last_beat)
          issuing_q <= 1'b0;
      end
    end
  end

  // read request, then two stages to the read data
  always @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      read_set_q <= 1'b0;
      read_address_q <= 8'd0;
      read_slice_q <= 2'd0;
      last_a_q <= 1'b0;
    end
    else begin
      read_valid_q <= issue;
      if (issue) begin
        read_set_q <= drain_set;
        read_address_q <= index_q;
        read_slice_q <= beat_q;
        last_a_q <= last_beat;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      valid_b_q <= 1'b0;
      last_b_q <= 1'b0;
      beat_b_q <= 2'd0;
      valid_c_q <= 1'b0;
      last_c_q <= 1'b0;
      beat_c_q <= 2'd0;
      instrument_c_q <= 8'd0;
    end
    else begin
      valid_b_q <= read_valid_q;
      last_b_q <= last_a_q;
      beat_b_q <= read_slice_q;
      valid_c_q <= valid_b_q;
      last_c_q <= last_b_q;
      beat_c_q <= beat_b_q;
      instrument_c_q <= read_instrument;
    end
  end

  // beats into the output queue
  assign header_entry = {1'b0, drain_count == 9'd0, 2'd0, 8'd0, 23'd0, drain_count, drain_epoch, drain_time};
  assign record_entry = {1'b1, last_c_q, beat_c_q, instrument_c_q, read_data};
  assign write = start | (valid_c_q & ~reset);
  assign write_entry = ({140{start}} & header_entry) | ({140{valid_c_q & ~reset}} & record_entry);

  // output register and a three-entry store behind it; the stream ready
  // reaches only clock gate enables and pointers, never a data select
  assign out_free = ~out_valid_q | pop;
  assign from_store = out_free & (stored_q != 2'd0);
  assign bypass = out_free & (stored_q == 2'd0) & write;
  assign store = write & ~bypass;

  always @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      stored_q <= 2'd0;
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
    end
    else begin
      out_valid_q <= from_store | bypass | (out_valid_q & ~pop);
      stored_q <= stored_q + {1'b0, store} - {1'b0, from_store};
      if (store)
        write_pointer_q <= (write_pointer_q == 2'd2) ? 2'd0 : write_pointer_q + 2'd1;
      if (from_store)
        read_pointer_q <= (read_pointer_q == 2'd2) ? 2'd0 : read_pointer_q + 2'd1;
    end
  end

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_store
      reg [139:0] data_q;
      wire store_clk;
      wire store_enable;

      assign store_enable = reset | (store & (write_pointer_q == k));

      bse_clock_gate u_store_gate (
        .clk(clk),
        .enable(store_enable),
        .test_enable(scan_en),
        .gated_clk(store_clk)
      );

      // write_entry is zero while reset is high
      always @(posedge store_clk) begin
        data_q <= write_entry;
      end

      assign store_q[k] = data_q;
    end
  endgenerate

  assign out_enable = reset | from_store | bypass;
  assign take_store = (stored_q != 2'd0) & ~reset;
  assign take_write = (stored_q == 2'd0) & ~reset;

  bse_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always @(posedge out_clk) begin
    out_q <= ({140{take_store}} & store_q[read_pointer_q]) | ({140{take_write}} & write_entry);
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(store && stored_q == 2'd3 && !from_store))
        else $error("drain queue overflow");
      assert (!(start && valid_c_q))
        else $error("header beat met a read beat");
    end
  end

  // stream
  assign snap_valid = out_valid_q & ~reset;
  assign snap_data = out_q[127:0];
  assign snap_header = {epoch_low_q, 4'd0, out_q[135:128], out_q[137:136], out_q[138], out_q[139]};
  assign drained = pop & out_q[138];
  assign event_drain_record = pop & out_q[139] & (out_q[137:136] == 2'd3);
  assign drain_busy = busy_q;
  assign read_valid = read_valid_q;
  assign read_set = read_set_q;
  assign read_address = read_address_q;
  assign read_slice = read_slice_q;
endmodule
