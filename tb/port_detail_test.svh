  // beats taken, logged at the falling edge where both handshake signals are settled
  bit stream_log_on = 0;
  longint stream_log_cycle [$];
  logic [31:0] stream_log_header [$];

  always @(negedge clk) begin : stream_log_monitor
    if (stream_log_on && snap_valid && snap_ready) begin
      stream_log_cycle.push_back(cycle);
      stream_log_header.push_back(snap_header);
    end
  end

  int drain_rounds = 0;
  int taken_outcomes [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};

  // one snapshot of count records, drained with snap_ready high throughout
  task automatic drain_round(input int count);
    int start = rng_test.below(256);
    int beats;
    longint first_record;

    wait_lanes_empty(3000);
    wait_quiet(20000);
    for (int k = 0; k < count; k++) begin
      int instrument = (start + k) % 256;
      lane_queue[instrument % 2].push_back(update_of(instrument % 2, 8'(instrument), rng_test.chance(50),
                                                     rng_test.below(2), rng_test));
    end
    wait_lanes_empty(3000);

    stream_log_cycle.delete();
    stream_log_header.delete();
    stream_log_on = 1;
    tick_when_quiet(0, 0);
    wait_quiet(20000);
    stream_log_on = 0;
    drain_rounds++;

    // header, then every record beat in consecutive cycles
    beats = stream_log_cycle.size();
    if (beats != 1 + 4 * count) begin
      fail($sformatf("a snapshot of %0d records left in %0d beats", count, beats));
      return;
    end
    if (stream_log_header[0][0] !== 1'b0) fail("the first beat of a drain is not its header beat");
    first_record = stream_log_cycle[1];
    for (int k = 1; k < beats; k++)
      if (stream_log_cycle[k] != first_record + k - 1) begin
        fail($sformatf("record beat %0d of %0d left %0d cycles after the first record beat, %0d expected, with snap_ready high",
                       k, 4 * count, stream_log_cycle[k] - first_record, k - 1));
        break;
      end
    if (stream_log_header[beats - 1][1] !== 1'b1) fail("the last beat of a drain is not marked last");
  endtask

  // A write to CTRL whose fields change one cycle after the take. A change
  // of the data, of the address (to EPOCH, which ignores writes) or of the
  // write flag must leave the write as it was taken.
  function automatic void change_fields(input int variant, input logic [3:0] taken_ctrl);
    case (variant)
      0: reg_wdata = {rng_reg.word()} & 32'hFFFF_FFF0 | 32'(taken_ctrl ^ 4'(rng_test.range(1, 15)));
      1: reg_addr = EPOCH;
      default: reg_write = 0;
    endcase
  endfunction

  function automatic logic [31:0] ctrl_word(input logic [3:0] bits);
    return {rng_reg.word()} & 32'hFFFF_FFF0 | 32'(bits);
  endfunction

  // request first sampled at the third edge after the previous reg_ack, or long after it
  task automatic raise_from_idle(input bit right_after, input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output longint first_sample);
    logic [31:0] ignored;
    if (right_after) begin
      reg_read(EPOCH, ignored);
      repeat (2) begin
        @(posedge reg_clk);
        #(1.0);
      end
    end
    else begin
      while (reg_cycle < last_ack_reg_cycle + 12) @(posedge reg_clk);
      @(posedge reg_clk);
      #(1.0);
    end
    first_sample = reg_cycle + 1;
    reg_raise(write, address, data);
  endtask

  task automatic taken_fields_transfer(input int variant, input bit right_after);
    logic [3:0] taken_ctrl = 4'(rng_test.range(1, 15));
    logic [31:0] drops;
    logic [31:0] result;
    logic [31:0] value;
    longint first_sample;
    bit acknowledged;
    bit read = variant == 3;
    string what = read ? "read of TICK_DROP_COUNT" : $sformatf("write of CTRL, change %0d", variant);

    if (read) begin
      write_ctrl(4'h0);
      ts_tick_burst(rng_test.range(1, 5));
      repeat (4) @(posedge clk);
      reg_read(TICK_DROP_COUNT, drops);
    end
    set_uncertain();
    if (read) raise_from_idle(right_after, 0, TICK_DROP_COUNT, rng_reg.word(), first_sample);
    else raise_from_idle(right_after, 1, CTRL, ctrl_word(taken_ctrl), first_sample);
    @(posedge reg_clk);
    #(1.0);
    if (read) reg_addr = CTRL;
    else change_fields(variant, taken_ctrl);
    reg_wait_ack(result, acknowledged);
    #(1.0);
    reg_idle();
    if (acknowledged && last_ack_reg_cycle - first_sample != 7)
      fail($sformatf("%s: reg_ack %0d edges after the first sample of reg_req, 7 expected",
                     what, last_ack_reg_cycle - first_sample));

    reg_read(CTRL, value);
    if (read) begin
      if (result !== drops) fail($sformatf("%s with its address changed after the take gave %h, %h expected",
                                           what, result, drops));
    end
    else begin
      if (result !== 32'd0) fail($sformatf("%s acknowledged with rdata %h", what, result));
      if (value !== 32'(taken_ctrl))
        fail($sformatf("%s: CTRL reads %h, the write taken was %h", what, value, taken_ctrl));
    end
    ctrl_uncertain = 0;
    ctrl_value = value[3:0];
    set_enables(value[3:0]);
  endtask

  // The main reset pin falls offset_ps after the edge that takes the write,
  // and the fields change 1 ns after that edge. An acknowledge that comes
  // before the register side's copy of the main reset rises leaves CTRL
  // cleared, and one after it leaves the write as taken.
  task automatic taken_fields_under_reset(input int variant, input int offset_ps);
    logic [3:0] taken_ctrl = 4'(rng_test.range(1, 15));
    logic [31:0] result;
    logic [31:0] value;
    longint acks_before;
    longint ack_cycle = -1;
    int main_before = main_exits;
    int copy_before = copy_rises;
    int waited = 0;
    bit acknowledged = 0;
    bit early;

    set_uncertain();
    while (reg_cycle < last_ack_reg_cycle + 4) @(posedge reg_clk);
    @(posedge reg_clk);
    #(1.0);
    reg_raise(1, CTRL, ctrl_word(taken_ctrl));
    acks_before = ack_total;
    fork
      begin
        #(9.0 + real'(offset_ps) / 1000.0);
        rst_n = 0;
        #(real'(minimum_reset_ps) / 1000.0);
        rst_n = 1;
      end
      begin
        #(10.0);
        change_fields(variant, taken_ctrl);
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
      fail($sformatf("write with change %0d under a main reset %0d ps after the take got no reg_ack", variant, offset_ps));
      reg_idle();
    end
    wait_main_running(main_before);
    wait_copy_clear();
    @(posedge reg_clk);

    if (ack_total - acks_before != (acknowledged ? 1 : 0))
      fail($sformatf("%0d reg_ack for one write under a main reset %0d ps after the take", ack_total - acks_before, offset_ps));
    early = copy_rises == copy_before || ack_cycle <= copy_rise_reg_cycle;
    if (acknowledged) taken_outcomes[variant][early]++;

    reg_read(CTRL, value);
    if (acknowledged && result !== 32'd0)
      fail($sformatf("write with change %0d under a main reset %0d ps in acknowledged with rdata %h", variant, offset_ps, result));
    if (acknowledged && early && value !== 32'd0)
      fail($sformatf("CTRL %h after a write acknowledged before a main reset %0d ps after the take", value, offset_ps));
    if (acknowledged && !early && value !== 32'(taken_ctrl))
      fail($sformatf("CTRL %h after a write of %h with change %0d, acknowledged after a main reset %0d ps after the take",
                     value, taken_ctrl, variant, offset_ps));
    ctrl_uncertain = 0;
    ctrl_value = value[3:0];
    set_enables(value[3:0]);
  endtask

  // needs an enabled block with no tick source running
  task automatic port_detail_checks();
    // drain rate with snap_ready high
    drain_round(1);
    drain_round(rng_test.range(2, 12));
    drain_round(rng_test.range(13, 80));
    drain_round(256);

    // fields changed after the take, outside resets
    write_ctrl(4'h0);
    for (int k = 0; k < 8; k++) taken_fields_transfer(k % 4, k / 4);

    // fields changed after the take, with a main reset in the transfer
    for (int offset = 0; offset <= 56000; offset += 2000) taken_fields_under_reset((offset / 2000) % 3, offset);
    for (int variant = 0; variant < 3; variant++)
      if (taken_outcomes[variant][0] == 0)
        fail($sformatf("no write with change %0d was acknowledged after the main reset", variant));
    $display("drain rounds %0d; writes under a main reset acknowledged after it %0d, %0d, %0d, before it %0d, %0d, %0d",
             drain_rounds, taken_outcomes[0][0], taken_outcomes[1][0], taken_outcomes[2][0],
             taken_outcomes[0][1], taken_outcomes[1][1], taken_outcomes[2][1]);

    wait_init();
    write_ctrl(4'hF);
    mixed_traffic();
    quiesce();
    check_registers(1);
  endtask

