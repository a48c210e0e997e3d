`timescale 1ps/1ps
module reset_x_tb;

  localparam integer CLK_PS = 1111;
  localparam integer REG_CLK_PS = 10000;
  localparam integer REG_CLK_PHASE_PS = 3700;
  localparam integer RESET_PS = 40000;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'bx;
  reg reg_rst_n = 1'bx;

  always #(CLK_PS / 2) clk = ~clk;

  initial begin
    #(REG_CLK_PHASE_PS);
    forever #(REG_CLK_PS / 2) reg_clk = ~reg_clk;
  end

  // inputs: handshake controls idle, data unknown until used
  reg upd0_valid = 1'b0;
  reg upd1_valid = 1'b0;
  reg [127:0] upd0_data = 128'bx;
  reg [127:0] upd1_data = 128'bx;
  reg ts_tick = 1'b0;
  reg [63:0] ts_time = 64'bx;
  reg snap_ready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_write = 1'bx;
  reg [11:0] reg_addr = 12'bx;
  reg [31:0] reg_wdata = 32'bx;
  reg scan_en = 1'b0;
  reg [11:0] scan_in = 12'bx;

  wire upd0_ready;
  wire upd1_ready;
  wire snap_valid;
  wire [127:0] snap_data;
  wire [31:0] snap_header;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [11:0] scan_out;

  coquina_bse dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .upd0_valid  (upd0_valid),
    .upd1_valid  (upd1_valid),
    .upd0_ready  (upd0_ready),
    .upd1_ready  (upd1_ready),
    .upd0_data   (upd0_data),
    .upd1_data   (upd1_data),
    .ts_tick     (ts_tick),
    .ts_time     (ts_time),
    .snap_valid  (snap_valid),
    .snap_ready  (snap_ready),
    .snap_data   (snap_data),
    .snap_header (snap_header),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // a register that has lost its reset: held unknown until both synchronized
  // resets have fallen, then left to the design
`ifdef BREAK_PATH
  initial begin
    force `BREAK_PATH = 'x;
    wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
    repeat (3) @(posedge reg_clk);
    #1;
    release `BREAK_PATH;
    $display("note: a register was left without reset");
  end
`endif

  // a domain's reset has acted from the third rising edge after its pin fell
  integer clk_edges_in_reset = 0;
  integer reg_clk_edges_in_reset = 0;
  reg clk_checked = 1'b0;
  reg reg_clk_checked = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && clk_edges_in_reset < 3)
      clk_edges_in_reset <= clk_edges_in_reset + 1;
    if (clk_edges_in_reset == 3)
      clk_checked <= 1'b1;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0 && reg_clk_edges_in_reset < 3)
      reg_clk_edges_in_reset <= reg_clk_edges_in_reset + 1;
    if (reg_clk_edges_in_reset == 3)
      reg_clk_checked <= 1'b1;
  end

  // checks, mid-cycle
  integer failures = 0;
  integer clk_samples = 0;
  integer reg_clk_samples = 0;

  always @(negedge clk) begin
    if (clk_checked) begin
      clk_samples = clk_samples + 1;
      if (^{upd0_ready, upd1_ready, snap_valid, snap_header, scan_out} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("unknown at %0t ps: upd0_ready %b upd1_ready %b snap_valid %b snap_header %h scan_out %h",
                   $time, upd0_ready, upd1_ready, snap_valid, snap_header, scan_out);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_clk_checked) begin
      reg_clk_samples = reg_clk_samples + 1;
      if (^{reg_ack, scan_out} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("unknown at %0t ps: reg_ack %b scan_out %h", $time, reg_ack, scan_out);
      end
    end
  end

  // traffic
  integer problems = 0;
  integer beats = 0;

  always @(posedge clk) begin
    if (snap_valid === 1'b1 && snap_ready === 1'b1)
      beats <= beats + 1;
  end

  task register_access(input write, input [11:0] addr, input [31:0] wdata);
    integer cycles;
    begin
      @(posedge reg_clk);
      #1;
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = addr;
      reg_wdata = wdata;
      cycles = 0;
      @(posedge reg_clk);
      while (reg_ack !== 1'b1 && cycles < 100) begin
        @(posedge reg_clk);
        cycles = cycles + 1;
      end
      #1;
      reg_req = 1'b0;
      reg_write = 1'bx;
      reg_addr = 12'bx;
      reg_wdata = 32'bx;
      if (cycles == 100) begin
        problems = problems + 1;
        $display("no reg_ack for address %h", addr);
      end
    end
  endtask

  task send_update(input lane, input [7:0] instrument, input [31:0] price);
    integer cycles;
    begin
      @(posedge clk);
      #1;
      cycles = 0;
      if (lane == 1'b0) begin
        upd0_valid = 1'b1;
        upd0_data = {32'd0, 32'd100, price, 19'd0, 2'd0, 2'd0, 1'b0, instrument};
        @(posedge clk);
        while (upd0_ready !== 1'b1 && cycles < 1000) begin
          @(posedge clk);
          cycles = cycles + 1;
        end
        #1;
        upd0_valid = 1'b0;
        upd0_data = 128'bx;
      end else begin
        upd1_valid = 1'b1;
        upd1_data = {32'd0, 32'd100, price, 19'd0, 2'd0, 2'd0, 1'b0, instrument};
        @(posedge clk);
        while (upd1_ready !== 1'b1 && cycles < 1000) begin
          @(posedge clk);
          cycles = cycles + 1;
        end
        #1;
        upd1_valid = 1'b0;
        upd1_data = 128'bx;
      end
      if (cycles == 1000) begin
        problems = problems + 1;
        $display("lane %0d never ready", lane);
      end
    end
  endtask

  task pulse_reset(input main, input register);
    begin
      @(posedge reg_clk);
      #2000;
      if (main)
        rst_n = 1'b0;
      if (register)
        reg_rst_n = 1'b0;
      #(RESET_PS);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end
  endtask

  initial begin
    // both resets at their minimum length from an unknown start
    #2000;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_PS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // idle through the init pass, then enable, one update per lane, one
    // tick, drain
    repeat (400) @(posedge clk);
    register_access(1'b1, 12'h000, 32'h0000_000f);
    send_update(1'b0, 8'd2, 32'd1000);
    send_update(1'b1, 8'd3, 32'd1001);
    repeat (20) @(posedge clk);
    #1;
    ts_tick = 1'b1;
    ts_time = 64'd12345;
    @(posedge clk);
    #1;
    ts_tick = 1'b0;
    ts_time = 64'bx;
    repeat (1500) @(posedge clk);
    register_access(1'b0, 12'h001, 32'd0);
    if (beats == 0) begin
      problems = problems + 1;
      $display("no snapshot beat drained");
    end

    // each reset alone at its minimum length
    pulse_reset(1'b0, 1'b1);
    register_access(1'b0, 12'h002, 32'd0);
    pulse_reset(1'b1, 1'b0);
    repeat (400) @(posedge clk);
    register_access(1'b0, 12'h000, 32'd0);

    $display("checked %0d clk and %0d reg_clk samples, %0d snapshot beats", clk_samples, reg_clk_samples, beats);
    if (failures == 0 && problems == 0 && clk_samples > 0 && reg_clk_samples > 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL: %0d unknown samples, %0d stimulus problems", failures, problems);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("RESET_X FAIL: watchdog");
    $finish;
  end

endmodule
