module bse_sram_256x128 (
  input clk,
  input scan_en,
  input enable,
  input write,
  input [7:0] address,
  input [127:0] write_data,
  output [127:0] read_data
);
  wire macro_enable;

  // no access while scan shifts
  assign macro_enable = enable & ~scan_en;

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(macro_enable)
  );
endmodule
