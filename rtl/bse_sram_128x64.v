module bse_sram_128x64 (
  input clk,
  input scan_en,
  input enable,
  input write,
  input [6:0] address,
  input [63:0] write_data,
  output [63:0] read_data
);

  // no access while the scan chains shift
  wire macro_enable = enable & ~scan_en;

  fakeram7_128x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
