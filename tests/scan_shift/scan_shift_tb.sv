`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int REGISTER_CHAIN = 11;
  localparam int PERIOD = 10000;

  // reg_clk starts 3.7 ns after clk, so no edge of one clock lines up with the other
  localparam int REGISTER_OFFSET = 3700;

  // chain lengths from the chain file, as '{chain 0, ..., chain 11}
  int length [CHAINS] = `CHAIN_LENGTHS;
  int longest;
  int pattern_length;
  int errors [CHAINS];
  int checked [CHAINS];
  bit main_done;
  bit register_done;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg [11:0] scan_in = 12'b0;
  wire [11:0] scan_out;

  wire upd0_ready;
  wire upd1_ready;
  wire snap_valid;
  wire [127:0] snap_data;
  wire [31:0] snap_header;
  wire reg_ack;
  wire [31:0] reg_rdata;

  coquina_bse dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .upd0_valid(1'b0),
    .upd1_valid(1'b0),
    .upd0_ready(upd0_ready),
    .upd1_ready(upd1_ready),
    .upd0_data(128'b0),
    .upd1_data(128'b0),
    .ts_tick(1'b0),
    .ts_time(64'b0),
    .snap_valid(snap_valid),
    .snap_ready(1'b0),
    .snap_data(snap_data),
    .snap_header(snap_header),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'b0),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(REGISTER_OFFSET);
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  // a different pseudo-random pattern for each chain, so that swapped chains show
  function automatic bit pattern_bit(int chain, int index);
    logic [31:0] h;
    h = 32'h9e3779b9 * (chain + 1) ^ index;
    h = h ^ (h >> 16);
    h = h * 32'h85ebca6b;
    h = h ^ (h >> 13);
    h = h * 32'hc2b2ae35;
    h = h ^ (h >> 16);
    return h[7];
  endfunction

  // Each SDFH stage inverts through QN, so bit n of the pattern reaches scan_out after
  // the chain's length in cycles, inverted when that length is odd.
  function automatic void check_chain(int chain, int cycle);
    int index;
    bit expected;
    index = cycle - length[chain] + 1;
    if (index < 0 || index >= pattern_length)
      return;
    expected = pattern_bit(chain, index) ^ bit'(length[chain] % 2);
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      if (errors[chain] < 3)
        $display("chain %0d: pattern bit %0d read %b at scan_out, expected %b", chain, index,
                 scan_out[chain], expected);
      errors[chain]++;
    end
  endfunction

  function automatic bit next_input(int chain, int cycle);
    return cycle < pattern_length ? pattern_bit(chain, cycle) : 1'b0;
  endfunction

  // sample after each rising edge, then present the next bit before the following one
  int main_cycle = 0;
  always @(negedge clk) begin
    if (!main_done) begin
      for (int chain = 0; chain < REGISTER_CHAIN; chain++) begin
        check_chain(chain, main_cycle);
        scan_in[chain] = next_input(chain, main_cycle + 1);
      end
      main_cycle++;
      if (main_cycle >= longest + pattern_length)
        main_done = 1'b1;
    end
  end

  int register_cycle = 0;
  always @(negedge reg_clk) begin
    if (!register_done) begin
      check_chain(REGISTER_CHAIN, register_cycle);
      scan_in[REGISTER_CHAIN] = next_input(REGISTER_CHAIN, register_cycle + 1);
      register_cycle++;
      if (register_cycle >= length[REGISTER_CHAIN] + pattern_length)
        register_done = 1'b1;
    end
  end

  initial begin
    int failed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > longest)
        longest = length[chain];
    pattern_length = longest + 16;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = next_input(chain, 0);
    $display("shifting %0d bits through chains up to %0d flops long", pattern_length, longest);

    wait (main_done && register_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != pattern_length)
        failed++;
    end
    if (failed == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
