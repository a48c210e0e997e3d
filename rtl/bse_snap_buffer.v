module bse_snap_buffer (
  input clk,
  input reset,
  input scan_en,
  input fill_set,
  input append_valid,
  input [7:0] append_instrument,
  input [511:0] append_record,
  input drain_set,
  input drained,
  output [8:0] drain_count,
  input read_valid,
  input read_set,
  input [7:0] read_address,
  input [1:0] read_slice,
  output [127:0] read_data,
  output [7:0] read_instrument,
  output write_idle
);
  reg [8:0] count_a;
  reg [8:0] count_b;
  wire [7:0] append_address;
  wire write_a;
  wire write_b;
  reg order_valid;
  reg order_set;
  reg [7:0] order_row;
  reg [7:0] order_instrument;
  wire [127:0] chain [0:4];

  // append pointers
  assign append_address = fill_set ? count_b[7:0] : count_a[7:0];
  assign write_a = append_valid & ~fill_set;
  assign write_b = append_valid & fill_set;

  always @(posedge clk) begin
    if (reset)
      count_a <= 9'd0;
    else if (drained && !drain_set)
      count_a <= 9'd0;
    else if (write_a)
      count_a <= count_a + 9'd1;
  end

  always @(posedge clk) begin
    if (reset)
      count_b <= 9'd0;
    else if (drained && drain_set)
      count_b <= 9'd0;
    else if (write_b)
      count_b <= count_b + 9'd1;
  end

  assign drain_count = drain_set ? count_b : count_a;

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(write_a && count_a[8]))
        else $error("set A appended beyond 256 records");
      assert (!(write_b && count_b[8]))
        else $error("set B appended beyond 256 records");
      assert (!(append_valid && read_valid && read_set == fill_set))
        else $error("read and append on one set");
    end
  end

  // slices: write register, macro pair and read chain link
  assign chain[0] = 128'd0;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_slice
      reg [127:0] write_data_q;
      reg enable_a_q;
      reg enable_b_q;
      reg write_a_q;
      reg write_b_q;
      reg [7:0] address_a_q;
      reg [7:0] address_b_q;
      reg output_q;
      reg output_set_q;
      wire read_a;
      wire read_b;
      wire data_clk;
      wire data_enable;
      wire [127:0] read_data_a;
      wire [127:0] read_data_b;

      assign read_a = read_valid & (read_slice == j) & ~read_set;
      assign read_b = read_valid & (read_slice == j) & read_set;
      assign data_enable = append_valid | reset;

      bse_clock_gate u_data_gate (
        .clk(clk),
        .enable(data_enable),
        .test_enable(scan_en),
        .gated_clk(data_clk)
      );

      // the append bus is zero while reset is high
      always @(posedge data_clk) begin
        write_data_q <= append_record[128*j +: 128];
      end

      always @(posedge clk) begin
        if (reset) begin
          enable_a_q <= 1'b0;
          enable_b_q <= 1'b0;
          write_a_q <= 1'b0;
          write_b_q <= 1'b0;
          address_a_q <= 8'd0;
          address_b_q <= 8'd0;
          output_q <= 1'b0;
          output_set_q <= 1'b0;
        end
        else begin
          enable_a_q <= write_a | read_a;
          enable_b_q <= write_b | read_b;
          write_a_q <= write_a;
          write_b_q <= write_b;
          address_a_q <= write_a ? append_address : read_address;
          address_b_q <= write_b ? append_address : read_address;
          output_q <= (enable_a_q & ~write_a_q) | (enable_b_q & ~write_b_q);
          output_set_q <= enable_b_q & ~write_b_q;
        end
      end

      bse_sram_256x128 u_ram_a (
        .clk(clk),
        .scan_en(scan_en),
        .enable(enable_a_q),
        .write(write_a_q),
        .address(address_a_q),
        .write_data(write_data_q),
        .read_data(read_data_a)
      );

      bse_sram_256x128 u_ram_b (
        .clk(clk),
        .scan_en(scan_en),
        .enable(enable_b_q),
        .write(write_b_q),
        .address(address_b_q),
        .write_data(write_data_q),
        .read_data(read_data_b)
      );

      // chained select, so only one slice of read data runs east
      assign chain[j+1] = output_q ? (output_set_q ? read_data_b : read_data_a) : chain[j];
    end
  endgenerate

  assign read_data = chain[4];

  // order table write stage, in step with the macro write
  always @(posedge clk) begin
    if (reset) begin
      order_valid <= 1'b0;
      order_set <= 1'b0;
      order_row <= 8'd0;
      order_instrument <= 8'd0;
    end
    else begin
      order_valid <= append_valid;
      order_set <= fill_set;
      order_row <= append_address;
      order_instrument <= append_instrument;
    end
  end

  assign write_idle = ~order_valid;

  // order tables, one gated row per record
  wire [7:0] row_data;
  wire [7:0] table_q [0:511];
  wire [255:0] row_select;

  assign row_data = {8{~reset}} & order_instrument;

  genvar r;
  generate
    for (r = 0; r < 256; r = r + 1) begin : g_row
      assign row_select[r] = order_valid & (order_row == r);
    end

    for (r = 0; r < 512; r = r + 1) begin : g_order
      reg [7:0] instrument_q;
      wire row_clk;
      wire row_enable;

      if (r < 256) begin : g_a
        assign row_enable = reset | (row_select[r % 256] & ~order_set);
      end
      else begin : g_b
        assign row_enable = reset | (row_select[r % 256] & order_set);
      end

      bse_clock_gate u_row_gate (
        .clk(clk),
        .enable(row_enable),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always @(posedge row_clk) begin
        instrument_q <= row_data;
      end

      assign table_q[r] = instrument_q;
    end
  endgenerate

  // order table read, decoded in two one-hot levels, which maps to far
  // fewer cells than a plain 512-way mux tree
  wire [15:0] read_low;
  wire [31:0] read_high;
  wire [7:0] group_data [0:31];
  reg [7:0] table_read;
  reg [7:0] read_instrument_q;
  integer g;

  generate
    for (r = 0; r < 16; r = r + 1) begin : g_read_low
      assign read_low[r] = read_address[3:0] == r;
    end

    for (r = 0; r < 32; r = r + 1) begin : g_read_group
      reg [7:0] data;
      integer i;

      assign read_high[r] = {read_set, read_address[7:4]} == r;

      always @* begin
        data = 8'd0;
        for (i = 0; i < 16; i = i + 1)
          data = data | ({8{read_low[i]}} & table_q[16*r + i]);
      end

      assign group_data[r] = data;
    end
  endgenerate

  always @* begin
    table_read = 8'd0;
    for (g = 0; g < 32; g = g + 1)
      table_read = table_read | ({8{read_high[g]}} & group_data[g]);
  end

  // registered beside the tables, so the lookup and the run to the drain
  // take one cycle each
  always @(posedge clk) begin
    if (reset)
      read_instrument_q <= 8'd0;
    else
      read_instrument_q <= table_read;
  end

  assign read_instrument = read_instrument_q;
endmodule
