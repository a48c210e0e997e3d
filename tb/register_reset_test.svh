  int regreset_outcomes [2][2] = '{'{0, 0}, '{0, 0}};
  int regreset_last_late [2] = '{-100000, -100000};
  int regreset_first_early [2] = '{100000, 100000};

  // The main reset pin falls offset_ps after the reg_clk edge that takes the
  // request, and stays low for the minimum length. An acknowledge is early
  // when it comes before the register side's copy of the main reset rises.

  task automatic main_reset_in_transfer(input bit write, input int offset_ps);
    logic [31:0] prior;
    logic [31:0] word = 32'd0;
    logic [3:0] written = 4'h0;
    logic [31:0] result;
    logic [31:0] value;
    longint acks_before;
    longint ack_cycle = -1;
    int main_before = main_exits;
    int copy_before = copy_rises;
    int waited = 0;
    bit acknowledged = 0;
    bit early;

    // known value ahead of the reset
    if (write) begin
      prior = 32'(ctrl_value);
      written = 4'(rng_test.range(1, 15));
      if (written == ctrl_value) written = written % 15 + 1;
      word = {rng_reg.word()} & 32'hFFFF_FFF0 | 32'(written);
      set_uncertain();
    end
    else begin
      prior = 32'(rng_test.range(1, 15));
      ts_tick_burst(int'(prior));
      repeat (2) @(posedge clk);
    end

    // start from an idle handshake, so that offset_ps counts from the take
    while (reg_cycle < last_ack_reg_cycle + 4) @(posedge reg_clk);
    @(posedge reg_clk);
    #(1.0);
    reg_raise(write, write ? CTRL : TICK_DROP_COUNT, word);
    acks_before = ack_total;
    fork
      begin
        #(9.0 + real'(offset_ps) / 1000.0);
        rst_n = 0;
        #(real'(minimum_reset_ps) / 1000.0);
        rst_n = 1;
      end
      begin
        while (!acknowledged && waited < 600) begin
          @(posedge reg_clk);
          waited++;
          if (reg_ack) begin
            acknowledged = 1;
            result = reg_rdata;
            #(1.0);
            ack_cycle = last_ack_reg_cycle;
            reg_idle();
          end
        end
      end
    join
    if (!acknowledged) begin
      fail($sformatf("held %s under a main reset %0d ps into the transfer got no reg_ack", write ? "write" : "read", offset_ps));
      reg_idle();
    end
    wait_main_running(main_before);
    wait_copy_clear();
    @(posedge reg_clk);

    // exactly one acknowledge, on one side of the reset
    if (ack_total - acks_before != (acknowledged ? 1 : 0))
      fail($sformatf("%0d reg_ack for one transfer under a main reset %0d ps in", ack_total - acks_before, offset_ps));
    early = copy_rises == copy_before || ack_cycle <= copy_rise_reg_cycle;
    if (acknowledged) begin
      regreset_outcomes[write][early]++;
      if (early && offset_ps < regreset_first_early[write]) regreset_first_early[write] = offset_ps;
      if (!early && offset_ps > regreset_last_late[write]) regreset_last_late[write] = offset_ps;
    end

    // the value read, or the write seen by the first access after the reset
    if (write) begin
      reg_read(CTRL, value);
      if (value[31:4] !== '0) fail($sformatf("CTRL reads %h", value));
      if (acknowledged && early && value[3:0] !== 4'h0)
        fail($sformatf("CTRL %h after a write of %h acknowledged before a main reset %0d ps in",
                       value, written, offset_ps));
      if (acknowledged && !early && value[3:0] !== written)
        fail($sformatf("CTRL %h after a write of %h acknowledged after a main reset %0d ps in, over %h",
                       value, written, offset_ps, prior));
      ctrl_uncertain = 0;
      ctrl_value = value[3:0];
      set_enables(value[3:0]);
    end
    else if (acknowledged) begin
      if (early && result !== prior)
        fail($sformatf("read acknowledged before a main reset %0d ps in gave %h, %h before it", offset_ps, result, prior));
      if (!early && result !== 32'd0)
        fail($sformatf("read served after a main reset %0d ps in gave %h, 0 after it", offset_ps, result));
    end
  endtask

  // A write pending across the main reset, and a register reset whose first edge falls
  // near the main domain's first edges out of reset. The clk side keeps a two-flop copy
  // of the request level, so if the register reset drops the level after the clk side
  // sampled it high one edge before the main reset's release reached its registers, the
  // clk side still sees the request at its first edge out of reset and serves it. Any
  // access it makes must carry the taken request's write flag, address and data, so in
  // that case CTRL must hold the written value; otherwise CTRL holds it or 0.
  int race_outcomes [3] = '{0, 0, 0};

  task automatic register_reset_as_main_leaves(input int lead_ps);
    logic [3:0] written = 4'(rng_test.range(1, 15));
    logic [31:0] word = {rng_reg.word()} & 32'hFFFF_FFF0 | 32'(written);
    logic [31:0] value;
    int main_before = main_exits;
    int reg_before = reg_exits;
    int copy_before = copy_rises;
    realtime main_fall;
    realtime take_edge;
    realtime fall_edge;
    realtime reset_edge;
    realtime exit_edge = 0;
    realtime reg_period;
    realtime clk_period = real'(period_ps) / 1000.0;
    realtime first_sample;
    int kind;

    // start from an idle handshake; the main reset pin falls as the request is raised,
    // so the clk side is in reset before its copy of the request level rises
    while (reg_cycle < last_ack_reg_cycle + 4) @(posedge reg_clk);
    set_uncertain();
    @(posedge reg_clk);
    #(1.0);
    reg_raise(1, CTRL, word);
    rst_n = 0;
    main_fall = $realtime;
    @(posedge reg_clk);
    take_edge = $realtime;
    #(1.0);
    // the request was taken at that edge; the requester may change the fields now
    reg_write = 0;
    reg_addr = 12'(rng_reg.word());
    reg_wdata = rng_reg.word();
    @(posedge reg_clk);
    fall_edge = $realtime;
    reg_period = fall_edge - take_edge;
    #(1.0);
    // the register reset pin falls: its first edge in the register domain is the third
    // reg_clk edge from here, and the requester drops its request with it
    reg_rst_n = 0;
    ack_excused = 1;
    reg_idle();
    reset_edge = fall_edge + 3 * reg_period;
    fork
      begin
        #(reset_edge - fall_edge - 1.0 - real'(lead_ps) / 1000.0);
        if ($realtime - main_fall < real'(minimum_reset_ps) / 1000.0)
          fail($sformatf("main reset of %0.3f ns in the register reset race", $realtime - main_fall));
        rst_n = 1;
      end
      begin
        #(real'(minimum_reset_ps) / 1000.0 + 1.0);
        reg_rst_n = 1;
      end
      begin
        wait (main_exits != main_before);
        exit_edge = $realtime;
      end
    join
    wait_reg_running(reg_before);
    wait_copy_clear();
    repeat (12) @(posedge reg_clk);

    // the clk side's copy of the level shows at its first edge out of reset what it
    // sampled one edge before the main reset's release reached it (exit_edge - period)
    first_sample = exit_edge - clk_period;
    kind = (reset_edge > first_sample + 0.05) ? 1 : (reset_edge < first_sample - 0.05) ? 0 : 2;
    race_outcomes[kind]++;
    reg_read(CTRL, value);
    if (value[31:4] !== '0) fail($sformatf("CTRL reads %h", value));
    if (kind == 1 && value[3:0] !== written)
      fail($sformatf("CTRL %h after a write of %h that the clk side saw at its first edge out of reset (register reset %0d ps after the main domain's exit edge)",
                     value, written, int'((reset_edge - exit_edge) * 1000.0)));
    if (value[3:0] !== written && value[3:0] !== 4'h0)
      fail($sformatf("CTRL %h after a dropped write of %h", value, written));
    ctrl_uncertain = 0;
    ctrl_value = value[3:0];
    set_enables(value[3:0]);
  endtask

  task automatic test_register_reset();
    logic [31:0] value;
    bit acknowledged;
    longint first_sample;
    longint previous_ack_cycle;
    start_up();

    // latency from an idle handshake, then a request held on back to back
    repeat (4) begin
      while (reg_cycle < last_ack_reg_cycle + 4) @(posedge reg_clk);
      @(posedge reg_clk);
      #(1.0);
      first_sample = reg_cycle + 1;
      reg_raise(0, EPOCH, 32'd0);
      reg_wait_ack(value, acknowledged);
      #(1.0);
      if (last_ack_reg_cycle - first_sample != 7)
        fail($sformatf("reg_ack %0d edges after the first sample of reg_req, 7 expected", last_ack_reg_cycle - first_sample));
      previous_ack_cycle = last_ack_reg_cycle;
      reg_raise(0, CTRL, 32'd0);
      reg_wait_ack(value, acknowledged);
      #(1.0);
      if (last_ack_reg_cycle - previous_ack_cycle != 10)
        fail($sformatf("back to back reg_ack %0d cycles apart, 10 expected", last_ack_reg_cycle - previous_ack_cycle));
      reg_idle();
    end

    // reads in 100 ps steps through the acknowledge crossing, writes in 400 ps steps
    for (int offset = -2000; offset <= 72000; offset += (offset < 52000) ? 100 : 500) main_reset_in_transfer(0, offset);
    write_ctrl(4'h0);
    for (int offset = -2000; offset <= 72000; offset += 400) main_reset_in_transfer(1, offset);

    $display("reads under a main reset: %0d acknowledged before, %0d after, late up to %0d ps, early from %0d ps",
             regreset_outcomes[0][1], regreset_outcomes[0][0], regreset_last_late[0], regreset_first_early[0]);
    $display("writes under a main reset: %0d acknowledged before, %0d after, late up to %0d ps, early from %0d ps",
             regreset_outcomes[1][1], regreset_outcomes[1][0], regreset_last_late[1], regreset_first_early[1]);
    if (regreset_outcomes[0][1] == 0 || regreset_outcomes[0][0] == 0
        || regreset_outcomes[1][1] == 0 || regreset_outcomes[1][0] == 0)
      fail("the sweep did not reach both sides of the reset for reads and writes");

    // a register reset as the main domain leaves reset, with a write pending
    for (int lead = 200; lead <= 4600; lead += 100) register_reset_as_main_leaves(lead);
    $display("register reset as the main domain leaves reset: %0d writes the clk side saw, %0d it could not, %0d within 50 ps of an edge",
             race_outcomes[1], race_outcomes[0], race_outcomes[2]);
    if (race_outcomes[1] == 0 || race_outcomes[0] == 0)
      fail("the register reset race did not reach both sides of the clk side's first sample");

    // port details, drain rate and fields changed after the take
    wait_init();
    write_ctrl(4'hF);
    port_detail_checks();
  endtask
