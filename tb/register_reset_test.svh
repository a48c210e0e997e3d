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

    // port details, drain rate and fields changed after the take
    wait_init();
    write_ctrl(4'hF);
    port_detail_checks();
  endtask
