  localparam int PACE_FULL = 1;
  localparam int PACE_SUSTAINED = 3;

  // acceptance cycles per lane, logged at the falling edge where lane_taken is settled
  bit copy_log_on = 0;
  longint copy_log [2][$];

  always @(negedge clk) begin : copy_log_monitor
    if (copy_log_on)
      for (int lane = 0; lane < 2; lane++)
        if (lane_taken[lane]) copy_log[lane].push_back(cycle);
  end

  int copy_rounds = 0;
  int copy_pairs_seen [2] = '{0, 0};
  int copy_pairs_both [2] = '{0, 0};

  // every instrument dirty at the tick, then first-touch updates from the top
  // index down while the sweeper works up from index 0; a lane in pair_mask
  // takes two updates of its top instrument on either side of the tick, so
  // the second one coalesces into the odd slot and copies there
  task automatic copy_round(input int pace, input int count, input logic [1:0] pair_mask, input int delay);
    logic [31:0] update_copies_before;
    logic [31:0] sweep_copies_before;
    logic [31:0] update_copies;
    logic [31:0] sweep_copies;
    int touched = 0;

    wait_lanes_empty(3000);
    wait_quiet(20000);
    reg_read(COPY_UPDATE_COUNT, update_copies_before);
    reg_read(COPY_SWEEP_COUNT, sweep_copies_before);

    // every instrument dirty
    for (int index = 0; index < 128; index++)
      for (int lane = 0; lane < 2; lane++)
        lane_queue[lane].push_back(update_of(lane, instrument_of(lane, index), rng_test.chance(50),
                                             rng_test.below(3), rng_test));
    wait_lanes_empty(3000);
    repeat (model.finish_margin + 5 + delay) @(posedge clk);

    copy_log[0].delete();
    copy_log[1].delete();
    copy_log_on = 1;

    // tick and load
    if (pair_mask == 2'b00) begin
      issue_tick();
    end
    else begin
      // a lane without a pair takes one update of the old epoch in the tick cycle instead
      for (int lane = 0; lane < 2; lane++) begin
        lane_queue[lane].push_back(update_of(lane, instrument_of(lane, 127), 0, 1, rng_test));
        if (pair_mask[lane]) begin
          lane_queue[lane].push_back(update_of(lane, instrument_of(lane, 127), 1, rng_test.below(3), rng_test));
          touched++;
        end
      end
      tick_on_accept = pair_mask[0] ? 0 : 1;
    end
    if (pace == PACE_FULL) begin
      for (int k = 0; k < count; k++)
        for (int lane = 0; lane < 2; lane++)
          lane_queue[lane].push_back(update_of(lane, instrument_of(lane, 126 - k), rng_test.chance(50),
                                               rng_test.below(3), rng_test));
    end
    else begin
      for (int k = 0; k < count; k++) begin
        for (int lane = 0; lane < 2; lane++)
          lane_queue[lane].push_back(update_of(lane, instrument_of(lane, 126 - k), rng_test.chance(50),
                                               rng_test.below(3), rng_test));
        repeat (pace) @(posedge clk);
      end
    end
    touched += 2 * count;
    wait_lanes_empty(3000);
    tick_on_accept = -1;
    copy_log_on = 0;
    copy_rounds++;

    // the second update of a pair coalesced when the update behind it was taken in the next cycle
    begin
      bit paired [2] = '{0, 0};
      for (int lane = 0; lane < 2; lane++)
        if (pair_mask[lane] && copy_log[lane].size() >= 3) begin
          longint first = copy_log[lane][0];
          longint second = copy_log[lane][1];
          longint third = copy_log[lane][2];
          paired[lane] = second - first <= 2 && third == second + 1;
          if (paired[lane]) copy_pairs_seen[lane]++;
        end
      if (paired[0] && paired[1] && copy_log[0][0] == copy_log[1][0])
        copy_pairs_both[copy_log[0][1] - copy_log[0][0] - 1]++;
    end

    // every update after the tick copied, and the sweeper took the rest
    wait_quiet(20000);
    reg_read(COPY_UPDATE_COUNT, update_copies);
    reg_read(COPY_SWEEP_COUNT, sweep_copies);
    update_copies -= update_copies_before;
    sweep_copies -= sweep_copies_before;
    if (update_copies != 32'(touched) || sweep_copies != 32'(256 - touched))
      fail($sformatf("copy round %0d: %0d update copies and %0d sweeper copies, expected %0d and %0d",
                     copy_rounds, update_copies, sweep_copies, touched, 256 - touched));
  endtask

  task automatic test_copy_load();
    start_up();
    write_ctrl(4'hF);

    // 600 M updates/s, evenly split, then both lanes at full rate
    copy_round(PACE_SUSTAINED, 48, 2'b00, 0);
    copy_round(PACE_SUSTAINED, 48, 2'b00, 1);
    copy_round(PACE_FULL, 48, 2'b00, 0);
    copy_round(PACE_FULL, 48, 2'b00, 3);

    // pairs across the tick on both lanes in phase, at every phase of the schedule
    for (int delay = 0; delay < 6; delay++) copy_round(PACE_FULL, 48, 2'b11, delay);
    copy_round(PACE_SUSTAINED, 48, 2'b11, 0);
    copy_round(PACE_SUSTAINED, 48, 2'b11, 1);

    // a pair on one lane while the other lane copies at full rate
    for (int delay = 0; delay < 2; delay++) begin
      copy_round(PACE_FULL, 48, 2'b01, delay);
      copy_round(PACE_FULL, 48, 2'b10, delay);
    end

    quiesce();
    check_registers(1);
    if (model.accepted != copy_rounds)
      fail($sformatf("%0d snapshots for %0d copy rounds", model.accepted, copy_rounds));
    $display("copy rounds %0d: odd-slot pairs on lane 0 %0d, lane 1 %0d, on both lanes in one cycle %0d + %0d",
             copy_rounds, copy_pairs_seen[0], copy_pairs_seen[1], copy_pairs_both[0], copy_pairs_both[1]);
    if (copy_pairs_both[0] == 0 || copy_pairs_both[1] == 0)
      fail("the run did not put pairs across a tick into the odd slot on both lanes at both tick parities");
  endtask
