  static function int test_watchdog_us(string name);
    case (name)
      "workload": return 30;
      "spread4": return 30;
      "stencil": return 30;
      "model": return 60;
      default: return 40;
    endcase
  endfunction

  static function int take_row(int lane);
    int row;
    row = next_row[lane];
    next_row[lane] = (next_row[lane] + 4) % ROW_COUNT;
    return row;
  endfunction

  static task random_row(int row, int least, int most, int span, bit first, bit last, int packing,
                            int replayed = FLAG_CLEAR, int acc_error = FLAG_CLEAR);
    int column [$];
    logic [15:0] value [$];
    random_columns(least + pick(most - least + 1), span, column, value);
    add_row(row, column, value, first, last, packing, replayed, acc_error);
  endtask

  static function int random_packing();
    return pick(3);
  endfunction

  // resets change away from every clock edge, so that edge counts are exact
  static function realtime away_from_edges(realtime time_ns);
    real half;
    real core_phase;
    real mgmt_phase;
    half = core_period / 2.0;
    forever begin
      core_phase = time_ns - half * $rtoi(time_ns / half);
      mgmt_phase = (time_ns - MGMT_OFFSET) - 2.0 * $rtoi((time_ns - MGMT_OFFSET) / 2.0);
      if (core_phase > 0.04 && core_phase < half - 0.04 && mgmt_phase > 0.04 && mgmt_phase < 1.96) begin
        break;
      end
      time_ns = time_ns + 0.037;
    end
    return time_ns;
  endfunction

  // a change at the given time, or one period from now if that is earlier
  static function void schedule_core(bit level, realtime at);
    core_change_time = away_from_edges((at > $realtime + core_period) ? at : $realtime + core_period);
    core_change_level = level;
    core_change_pending = 1'b1;
  endfunction

  static function void schedule_mgmt(bit level, realtime at);
    mgmt_change_time = away_from_edges((at > $realtime + MGMT_PERIOD) ? at : $realtime + MGMT_PERIOD);
    mgmt_change_level = level;
    mgmt_change_pending = 1'b1;
  endfunction

  static task await_core(bit level);
    while (core_rst_n !== level) begin
      @(core_rst_n);
    end
  endtask

  static task await_mgmt(bit level);
    while (mgmt_rst_n !== level) begin
      @(mgmt_rst_n);
    end
  endtask

  static task core_assert(realtime at = 0);
    schedule_core(1'b0, at);
    await_core(1'b0);
    core_fall_time = $realtime;
    core_reset_recent = 1'b1;
  endtask

  static task core_release(realtime at = 0);
    schedule_core(1'b1, at);
    await_core(1'b1);
    forget_stream();
    offer_active = 1'b0;
    gap_left = 0;
    out_force_low = 0;
    core_release_watch = 1'b1;
    core_ready_seen = 1'b0;
    first_ready_cycle = -1;
    first_accept_after_reset = -1;
    rows_base = rows_received;
    xloads_base = xloads_accepted;
    replays_expected = 0;
    acc_errors_expected = 0;
    conflicts_expected = 0;
    pending_expected = '0;
    inject_expected = '0;
  endtask

  static task core_reset_pulse(real low_ns);
    core_assert();
    core_release(core_fall_time + low_ns);
  endtask

  static task mgmt_assert(realtime at = 0);
    schedule_mgmt(1'b0, at);
    await_mgmt(1'b0);
    mgmt_fall_time = $realtime;
  endtask

  static task mgmt_release(realtime at = 0);
    schedule_mgmt(1'b1, at);
    await_mgmt(1'b1);
  endtask

  // both resets fall together
  static task both_assert(realtime at = 0);
    at = away_from_edges((at > $realtime + MGMT_PERIOD) ? at : $realtime + MGMT_PERIOD);
    schedule_core(1'b0, at);
    schedule_mgmt(1'b0, at);
    await_core(1'b0);
    await_mgmt(1'b0);
    core_fall_time = $realtime;
    mgmt_fall_time = $realtime;
    core_reset_recent = 1'b1;
  endtask

  static task wait_ready_after_reset();
    while (core_release_watch) begin
      @(negedge core_clk);
    end
  endtask

  static task start_up();
    logic [31:0] id;
    core_edges_since_fall = 0;
    mgmt_edges_since_fall = 0;
    #(24.0);
    outputs_defined = 1'b1;
    ack_checks = 1'b1;
    core_fall_check = 3;
    mgmt_fall_check = 3;
    mgmt_release();
    #(0.71);
    core_release();
    wait_ready_after_reset();
    csr_read(ADDR_ID, id);
    if (id[31:16] !== 16'h5350 || id[15:8] !== 8'h01) begin
      fail($sformatf("ID reads %h", id));
    end
    multipliers = int'(id[7:0]);
    lane_multipliers = multipliers / 4;
    if (multipliers != 12 && multipliers != 16) begin
      fail($sformatf("ID multiplier count %0d is not 4 times 3 or 4", multipliers));
    end
    if (lane_multipliers != 4) begin
      note("conflict counts are checked only with four multipliers a partition");
    end
  endtask

  // counters
  static task clear_counters();
    csr_write_word(ADDR_COUNTER_CLEAR, $urandom);
    rows_base = rows_received;
    xloads_base = xloads_accepted;
    replays_expected = 0;
    acc_errors_expected = 0;
    conflicts_expected = 0;
  endtask

  static task check_counters(string what, longint conflicts = CONFLICTS_SKIP);
    logic [31:0] value;
    expect_register(ADDR_ROWS, 32'(rows_received - rows_base), {what, " ROWS"});
    expect_register(ADDR_XLOADS, 32'(xloads_accepted - xloads_base), {what, " XLOADS"});
    expect_register(ADDR_REPLAYS, 32'(replays_expected), {what, " REPLAYS"});
    expect_register(ADDR_ACC_ERRORS, 32'(acc_errors_expected), {what, " ACC_ERRORS"});
    expect_register(ADDR_UNCORRECTABLE, 32'h0, {what, " UNCORRECTABLE"});
    expect_register(ADDR_STATUS, {27'h0, pending_expected}, {what, " STATUS"});
    csr_read(ADDR_CONFLICTS, value);
    if (conflicts == CONFLICTS_SOME) begin
      if (value == 0) begin
        fail($sformatf("%s: CONFLICTS is 0 on a stream with bank conflicts", what));
      end
    end else if (conflicts >= 0 && lane_multipliers == 4 && longint'(value) != conflicts) begin
      fail($sformatf("%s: CONFLICTS reads %0d, expected %0d", what, value, conflicts));
    end
    note($sformatf("%s: rows %0d, x loads %0d, conflicts %0d", what, rows_received - rows_base,
                   xloads_accepted - xloads_base, value));
  endtask

  // counter reads while rows flow: a count lies between the rows taken before the
  // request (less the beats that may still be on their way to the counter) and those
  // taken before the acknowledge
  static task counters_in_traffic(int reads);
    logic [31:0] value;
    for (int i = 0; i < reads; i++) begin
      if (i % 2 == 0) begin
        csr_read(ADDR_ROWS, value);
        if (longint'(value) < request_rows - rows_base - 8 || longint'(value) > ack_rows - rows_base) begin
          fail($sformatf("ROWS read in traffic is %0d, outside %0d to %0d", value,
                         request_rows - rows_base - 8, ack_rows - rows_base));
        end
      end else begin
        csr_read(ADDR_XLOADS, value);
        if (longint'(value) < request_xloads - xloads_base - 2 || longint'(value) > ack_xloads - xloads_base) begin
          fail($sformatf("XLOADS read in traffic is %0d, outside %0d to %0d", value,
                         request_xloads - xloads_base - 2, ack_xloads - xloads_base));
        end
      end
    end
  endtask

  static task arm_expect(int target, int attempts);
    arm(target, attempts);
    inject_expected = inject_word(target, attempts);
    if (target < 5) begin
      pending_expected[target] = (attempts != 0);
    end
  endtask

  static task drain(string what);
    wait_drain(what);
    settle();
  endtask

  static task finish_test(string what, longint conflicts = CONFLICTS_SKIP);
    drain(what);
    check_counters(what, conflicts);
    if (fab_in_ready !== 1'b1) begin
      fail("fab_in_ready is not 1 with the stream drained");
    end
  endtask

  // rows of 16 to 32 random nonzeros over whole column blocks, x loads included
  static task test_workload();
    real rate;
    driver_pause = 1'b1;
    for (int block = 0; block < 2; block++) begin
      start_block(QUAD_COUNT);
      for (int row = 0; row < ROW_COUNT; row++) begin
        random_row(row, 16, 32, COLUMN_COUNT, block == 0, block == 1, PACK_ORDER);
      end
    end
    flush_lanes();
    note($sformatf("workload: %0d beats, %0d nonzeros", beats.size(), nonzeros_queued));
    open_window();
    driver_pause = 1'b0;
    fork
      counters_in_traffic(80);
      wait_drain("workload", 2000);
    join
    rate = close_window();
    note($sformatf("workload: %0d nonzeros in %0d cycles", window_nonzeros, last_result_cycle - window_first_offer + 1));
    $display("FIGURE nonzeros_per_cycle %0.4f", rate);
    $display("FIGURE multipliers %0d", multipliers);
    if (rate < 0.5 * multipliers) begin
      fail($sformatf("workload: %0.4f nonzeros per cycle, below 0.5 for each of %0d multipliers", rate, multipliers));
    end
    settle();
    check_counters("workload");
  endtask

  static task test_spread4();
    real rate;
    for (int row = 0; row < ROW_COUNT; row++) begin
      int total;
      for (int b = 0; b < 4; b++) begin
        spread_count[row][b] = 0;
      end
      total = 16 + pick(17);
      repeat (total) begin
        int b;
        b = pick(4);
        spread_count[row][b]++;
      end
    end
    driver_pause = 1'b1;
    for (int block = 0; block < 4; block++) begin
      start_block(QUAD_COUNT);
      for (int row = 0; row < ROW_COUNT; row++) begin
        if (block == 0 || block == 3 || spread_count[row][block] > 0) begin
          random_row(row, spread_count[row][block], spread_count[row][block], COLUMN_COUNT,
                     block == 0, block == 3, PACK_BANKS);
        end
      end
    end
    flush_lanes();
    open_window();
    driver_pause = 1'b0;
    wait_drain("spread4", 2000);
    rate = close_window();
    $display("FIGURE spread4_nonzeros_per_cycle %0.4f", rate);
    settle();
    check_counters("spread4");
  endtask

  // 27-point stencil on a grid 16 wide, 16 deep and 8 high: one column block
  static task test_stencil();
    real rate;
    int column [$];
    logic [15:0] value [$];
    driver_pause = 1'b1;
    start_block(QUAD_COUNT);
    for (int row = 0; row < ROW_COUNT; row++) begin
      int x;
      int y;
      int z;
      x = row % 16;
      y = (row / 16) % 16;
      z = row / 256;
      column.delete();
      value.delete();
      for (int dz = -1; dz <= 1; dz++) begin
        for (int dy = -1; dy <= 1; dy++) begin
          for (int dx = -1; dx <= 1; dx++) begin
            if (x + dx >= 0 && x + dx < 16 && y + dy >= 0 && y + dy < 16 && z + dz >= 0 && z + dz < 8) begin
              column.push_back(row + dx + 16 * dy + 256 * dz);
              value.push_back(random_mantissa());
            end
          end
        end
      end
      add_row(row, column, value, 1'b1, 1'b1, PACK_BANKS);
    end
    flush_lanes();
    open_window();
    driver_pause = 1'b0;
    wait_drain("stencil", 2000);
    rate = close_window();
    $display("FIGURE stencil_nonzeros_per_cycle %0.4f", rate);
    settle();
    check_counters("stencil", CONFLICTS_SKIP);
  endtask

  // a group whose present nonzeros lie in the given banks; returns its conflict cycles
  static function int colliding_group(int span, int bank_choice [$], logic [3:0] mask,
                                         ref int column [4], ref logic [15:0] value [4]);
    int count [8];
    int most;
    for (int b = 0; b < 8; b++) begin
      count[b] = 0;
    end
    for (int j = 0; j < 4; j++) begin
      column[j] = pick(COLUMN_COUNT);
      value[j] = random_mantissa();
      if (mask[j]) begin
        int bank;
        bit fresh;
        bank = bank_choice[pick(bank_choice.size())];
        do begin
          column[j] = pick(span);
          fresh = (bank_of(column[j]) == bank);
          for (int i = 0; i < j; i++) begin
            if (mask[i] && column[i] == column[j]) begin
              fresh = 1'b0;
            end
          end
        end while (!fresh);
        count[bank]++;
      end
    end
    most = 0;
    for (int b = 0; b < 8; b++) begin
      if (count[b] > most) begin
        most = count[b];
      end
    end
    return (most > 0) ? most - 1 : 0;
  endfunction

  static task conflict_rows(int count, int span);
    int column [4];
    logic [15:0] value [4];
    int banks [$];
    logic [3:0] mask;
    for (int i = 0; i < count; i++) begin
      int row;
      row = take_row(pick(4));
      banks.delete();
      banks.push_back(pick(8));
      if (pick(2) == 0) begin
        banks.push_back(pick(8));
      end
      mask = 4'(1 + pick(15));
      conflicts_expected += colliding_group(span, banks, mask, column, value);
      push_group(row, 1'b1, 1'b1, 1'b1, mask, column, value, FLAG_CLEAR, FLAG_CLEAR);
    end
  endtask

  // last groups of four nonzeros in one bank in every lane, then the next block's first
  // x-load beats rewrite those columns
  static task xload_behind_conflicts(int quads, int replayed_lane = -1);
    int bank;
    int pool [$];
    int chosen [$];
    int column [4];
    logic [15:0] value [4];
    int quad [$];
    int rest [$];
    int row;
    bank = pick(8);
    for (int c = 0; c < 4 * quads; c++) begin
      if (bank_of(c) == bank) begin
        pool.push_back(c);
      end
    end
    pool.shuffle();
    for (int j = 0; j < 4; j++) begin
      chosen.push_back(pool[j]);
    end
    flush_lanes();
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        column[j] = chosen[(j + k) % 4];
        value[j] = random_mantissa();
      end
      row = take_row(k);
      push_group(row, 1'b1, 1'b1, 1'b1, 4'hf, column, value,
                 (k == replayed_lane) ? FLAG_SET : FLAG_CLEAR, FLAG_CLEAR);
    end
    flush_lanes();
    for (int j = 3; j >= 0; j--) begin
      quad.push_back(chosen[j] / 4);
    end
    for (int q = 0; q < quads; q++) begin
      bit listed;
      listed = 1'b0;
      foreach (quad[i]) begin
        if (quad[i] == q) begin
          listed = 1'b1;
        end
      end
      if (!listed) begin
        rest.push_back(q);
      end
    end
    rest.shuffle();
    foreach (rest[i]) begin
      quad.push_back(rest[i]);
    end
    start_block_with(quad);
    // every lane reads the rewritten columns at once
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        column[j] = chosen[(j + 2 * k) % 4];
        value[j] = random_mantissa();
      end
      row = take_row(k);
      push_group(row, 1'b0, 1'b1, 1'b1, 4'hf, column, value, FLAG_CLEAR, FLAG_CLEAR);
      random_row(row, 0, 6, 4 * quads, 1'b1, 1'b1, PACK_ORDER);
    end
  endtask

  static task test_backpressure();
    int multi [$];
    int single [$];
    int rows [$];

    // exact conflict count on single-group rows
    clear_counters();
    start_block(16);
    stream_gap(40);
    conflict_rows(200, 64);
    gap_percent = 30;
    out_mode = OUT_RANDOM;
    out_ready_percent = 80;
    drain("conflicts");
    check_counters("conflicts", conflicts_expected);

    // the result link stalled for over 530 cycles across a block boundary
    gap_percent = 10;
    out_ready_percent = 70;
    for (int r = 0; r < 320; r++) begin
      rows.push_back(take_row(r % 4));
    end
    rows.shuffle();
    for (int i = 0; i < 320; i++) begin
      if (i < 256) begin
        multi.push_back(rows[i]);
      end else begin
        single.push_back(rows[i]);
      end
    end
    start_block(128, 1'b1);
    for (int i = 0; i < 320; i++) begin
      random_row(rows[i], 4, 40, 512, 1'b1, i >= 256, random_packing());
      if (i == 240) begin
        stream_stall_results(620);
      end
    end
    stall_low_longest = 0;
    start_block(128, 1'b1);
    multi.shuffle();
    foreach (multi[i]) begin
      random_row(multi[i], 0, 40, 512, 1'b0, 1'b1, random_packing());
    end
    drain("stall across a block boundary");
    if (stall_low_longest < 100) begin
      fail($sformatf("fab_in_ready low for at most %0d cycles in a row while the result link was stalled",
                     stall_low_longest));
    end

    // x-load beats directly behind conflicting last groups
    gap_percent = 0;
    for (int i = 0; i < 4; i++) begin
      start_block(64, 1'b1);
      for (int r = 0; r < 48; r++) begin
        random_row(take_row(r % 4), 1, 24, 256, 1'b1, 1'b1, random_packing());
      end
      xload_behind_conflicts(64);
      drain("x load behind conflicts");
    end

    // random stalls, input gaps and idle groups
    gap_percent = 25;
    out_ready_percent = 60;
    multi.delete();
    start_block(256, 1'b1);
    for (int i = 0; i < 512; i++) begin
      int row;
      bit last;
      row = take_row(i % 4);
      last = (pick(2) == 0);
      random_row(row, 0, 36, 1024, 1'b1, last, random_packing());
      if (!last) begin
        multi.push_back(row);
      end
    end
    flush_lanes(20);
    start_block(256, 1'b1);
    multi.shuffle();
    foreach (multi[i]) begin
      random_row(multi[i], 0, 36, 1024, 1'b0, 1'b1, random_packing());
    end
    for (int i = 0; i < 64; i++) begin
      random_row(take_row(i % 4), 1, 20, 1024, 1'b1, 1'b1, random_packing());
    end
    flush_lanes(20);
    fork
      counters_in_traffic(30);
      wait_drain("random stalls");
    join
    finish_test("backpressure", CONFLICTS_SOME);
  endtask

  // traffic in the other lanes around a deterministic replay in one
  static task replay_case(int lane, int attempts, int nonzeros, int span, string what);
    int row;
    logic [31:0] status;
    arm_expect(lane, attempts);
    expect_register(ADDR_STATUS, {27'h0, pending_expected}, {what, " armed"});
    row = take_row(lane);
    random_row(row, nonzeros, nonzeros, span, 1'b1, 1'b1, PACK_BANKS, attempts > 0 ? FLAG_SET : FLAG_CLEAR);
    for (int i = 0; i < 12; i++) begin
      random_row(take_row(i % 4), 4, 24, span, 1'b1, 1'b1, random_packing());
    end
    pending_expected[lane] = 1'b0;
    replays_expected += attempts;
    drain(what);
    check_counters(what);
  endtask

  static task test_replay();
    int row;
    int rows [$];
    gap_percent = 10;
    out_mode = OUT_RANDOM;
    out_ready_percent = 85;
    clear_counters();
    start_block(128, 1'b1);

    for (int k = 0; k < 4; k++) begin
      replay_case(k, 1, 9 + pick(16), 512, $sformatf("one attempt, lane %0d", k));
    end
    replay_case(1, 2, 14, 512, "two attempts");
    for (int k = 0; k < 4; k++) begin
      replay_case(k, 1 + k % 2, 512, 512, $sformatf("128-group row, lane %0d", k));
    end
    replay_case(0, 15, 6, 512, "fifteen attempts");

    // one-group rows close behind a failing one-group row, so that every stage holds a row end
    gap_percent = 0;
    out_mode = OUT_ALWAYS;
    for (int k = 0; k < 4; k++) begin
      arm_expect(k, 1);
      for (int i = 0; i < 16; i++) begin
        random_row(take_row(k), 1, 4, 512, 1'b1, 1'b1, PACK_BANKS, (i == 0) ? FLAG_SET : FLAG_CLEAR);
      end
      pending_expected[k] = 1'b0;
      replays_expected += 1;
      drain("one-group rows behind a replay");
    end
    check_counters("one-group rows behind a replay");

    // The first group behind a 128-group row waits while the replay buffer is full, and
    // is copied once that row passes. Its row end follows only after the injection, so
    // the row fails with that group in the buffer, in every lane. The long rows take
    // each mantissa of the sign of its x entry, so that their sums climb past 2^38
    // and carry across every multiple of 2^32 below.
    begin
      int long_row [4];
      int short_row [4];
      int column [4];
      logic [15:0] value [4];
      int long_column [$];
      logic [15:0] long_value [$];
      int waited;
      for (int k = 0; k < 4; k++) begin
        long_row[k] = take_row(k);
        random_columns(512, 512, long_column, long_value);
        foreach (long_column[i]) begin
          long_value[i] = x_value[long_column[i]][15] ? 16'h8000 : 16'h7fff;
        end
        add_row(long_row[k], long_column, long_value, 1'b1, 1'b1, PACK_BANKS);
      end
      for (int k = 0; k < 4; k++) begin
        short_row[k] = take_row(k);
        for (int j = 0; j < 4; j++) begin
          column[j] = pick(512);
          value[j] = random_mantissa();
        end
        push_group(short_row[k], 1'b0, 1'b1, 1'b1, 4'hf, column, value, FLAG_SET, FLAG_CLEAR);
      end
      flush_lanes();
      waited = 0;
      while (expected[long_row[0]].size() + expected[long_row[1]].size() + expected[long_row[2]].size()
             + expected[long_row[3]].size() > 0 && waited < 4000) begin
        core_cycles(1);
        waited++;
      end
      for (int k = 0; k < 4; k++) begin
        arm_expect(k, 1);
      end
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          column[j] = pick(512);
          value[j] = random_mantissa();
        end
        push_group(short_row[k], 1'b1, 1'b1, 1'b1, 4'(1 + pick(15)), column, value, FLAG_SET, FLAG_CLEAR);
      end
      pending_expected[3:0] = 4'h0;
      replays_expected += 4;
      drain("rows behind a full replay buffer");
      check_counters("rows behind a full replay buffer");
    end
    gap_percent = 10;
    out_mode = OUT_RANDOM;

    // disarm, replace, targets that arm nothing
    arm_expect(0, 5);
    expect_register(ADDR_STATUS, {27'h0, pending_expected}, "armed lane 0");
    arm_expect(0, 0);
    expect_register(ADDR_STATUS, {27'h0, pending_expected}, "disarmed lane 0");
    arm_expect(1, 7);
    replay_case(1, 1, 10, 512, "count replaced");
    arm_expect(5, 3);
    arm_expect(6, 9);
    arm_expect(7, 15);
    expect_register(ADDR_INJECT, inject_expected, "INJECT target 7");
    replay_case(0, 0, 10, 512, "targets 5 to 7");

    // accumulator injection, a first-block result does not take it
    arm_expect(4, 1);
    row = take_row(pick(4));
    random_row(row, 5, 12, 512, 1'b1, 1'b0, PACK_BANKS);
    drain("accumulator, first block");
    core_cycles(40);
    expect_register(ADDR_STATUS, {27'h0, pending_expected}, "accumulator armed after a first block");
    start_block(128, 1'b1);
    random_row(row, 5, 12, 512, 1'b0, 1'b1, PACK_BANKS, FLAG_CLEAR, FLAG_SET);
    pending_expected[4] = 1'b0;
    acc_errors_expected += 1;
    drain("accumulator, last block");
    check_counters("accumulator, one attempt");

    arm_expect(4, 3);
    for (int i = 0; i < 4; i++) begin
      random_row(take_row(pick(4)), 3, 20, 512, 1'b1, 1'b1, PACK_BANKS, FLAG_CLEAR,
                 i < 3 ? FLAG_SET : FLAG_CLEAR);
      drain("accumulator, three attempts");
    end
    pending_expected[4] = 1'b0;
    acc_errors_expected += 3;
    check_counters("accumulator, three attempts");

    // a block replayed in its first block, clean in its last
    arm_expect(0, 1);
    row = take_row(0);
    random_row(row, 8, 20, 512, 1'b1, 1'b0, PACK_BANKS, FLAG_SET);
    random_row(take_row(0), 8, 20, 512, 1'b1, 1'b1, PACK_BANKS);
    start_block(128, 1'b1);
    random_row(row, 8, 20, 512, 1'b0, 1'b1, PACK_BANKS);
    pending_expected[0] = 1'b0;
    replays_expected += 1;
    drain("replayed first block");

    // a replayed last row of a block with the next x load right behind it
    gap_percent = 0;
    for (int k = 0; k < 4; k++) begin
      arm_expect(k, 1);
      xload_behind_conflicts(128, k);
      pending_expected[k] = 1'b0;
      replays_expected += 1;
      drain("replay ahead of an x load");
    end
    check_counters("replay ahead of an x load");

    // injection into running traffic, every lane and the accumulator, on short rows
    gap_percent = 5;
    for (int round = 0; round < 4; round++) begin
      int attempts [5];
      int order [$];
      either_replayed_seen = 0;
      either_acc_error_seen = 0;
      for (int k = 0; k < 4; k++) begin
        either_replayed_lane[k] = 0;
      end
      for (int i = 0; i < ((round % 2 == 0) ? 1600 : 640); i++) begin
        random_row(take_row(i % 4), 1, (round % 2 == 0) ? 6 : 28, 512, 1'b1, 1'b1, random_packing(),
                   FLAG_EITHER, FLAG_EITHER);
      end
      flush_lanes();
      for (int t = 0; t < 5; t++) begin
        attempts[t] = 1 + pick(2);
        order.push_back(t);
      end
      order.shuffle();
      core_cycles(10 + pick(20));
      foreach (order[i]) begin
        arm(order[i], attempts[order[i]]);
        inject_expected = inject_word(order[i], attempts[order[i]]);
        if (order[i] < 4) begin
          replays_expected += attempts[order[i]];
        end else begin
          acc_errors_expected += attempts[4];
        end
      end
      counters_in_traffic(6);
      drain("injection into traffic");
      for (int k = 0; k < 4; k++) begin
        if (either_replayed_lane[k] != 1) begin
          fail($sformatf("injection into traffic: %0d rows of lane %0d replayed, expected 1", either_replayed_lane[k], k));
        end
      end
      if (either_acc_error_seen != attempts[4]) begin
        fail($sformatf("injection into traffic: %0d rows with the accumulator error, expected %0d",
                       either_acc_error_seen, attempts[4]));
      end
      check_counters("injection into traffic");
    end
    finish_test("replay");
    expect_register(ADDR_INJECT, inject_expected, "INJECT after the replay runs");
  endtask

  // register map
  static task test_csr();
    logic [31:0] value;
    logic [31:0] word;
    logic [5:0] undefined [$];
    longint total;
    longint low;
    longint high;

    for (int a = 1; a < 64; a++) begin
      expect_register(6'(a), 32'h0, "after reset");
    end
    for (int a = 10; a < 64; a++) begin
      undefined.push_back(6'(a));
    end

    // traffic with a known conflict count
    gap_percent = 15;
    out_mode = OUT_RANDOM;
    out_ready_percent = 75;
    start_block(16);
    stream_gap(40);
    conflict_rows(60, 64);
    drain("csr traffic");
    check_counters("csr traffic", conflicts_expected);

    // read-only registers and undefined addresses ignore writes
    for (int a = 0; a < 64; a++) begin
      if (a != ADDR_INJECT && a != ADDR_COUNTER_CLEAR) begin
        csr_write_word(6'(a), $urandom | 32'h0000_0f07);
      end
    end
    expect_register(ADDR_ID, {16'h5350, 8'h01, 8'(multipliers)}, "ID after writes");
    expect_register(ADDR_INJECT, 32'h0, "INJECT after writes elsewhere");
    foreach (undefined[i]) begin
      expect_register(undefined[i], 32'h0, "undefined address");
    end
    expect_register(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR read");
    check_counters("after writes to read-only registers", conflicts_expected);

    // INJECT keeps its fields, STATUS follows the targets
    for (int i = 0; i < 24; i++) begin
      int target;
      int attempts;
      target = pick(8);
      attempts = pick(16);
      word = $urandom;
      word[2:0] = 3'(target);
      word[11:8] = 4'(attempts);
      csr_write_word(ADDR_INJECT, word);
      inject_expected = word & 32'h0000_0f07;
      if (target < 5) begin
        pending_expected[target] = (attempts != 0);
      end
      expect_register(ADDR_INJECT, inject_expected, "INJECT read-back");
      expect_register(ADDR_STATUS, {27'h0, pending_expected}, "STATUS after INJECT");
    end
    for (int t = 0; t < 5; t++) begin
      arm_expect(t, 0);
    end
    expect_register(ADDR_STATUS, 32'h0, "STATUS after disarming");

    // any value clears every counter
    clear_counters();
    check_counters("after COUNTER_CLEAR", 0);

    // a clear in running traffic: the count lies between the rows after the
    // acknowledge and the rows after the request
    start_block(64, 1'b1);
    for (int i = 0; i < 400; i++) begin
      random_row(take_row(i % 4), 1, 12, 256, 1'b1, 1'b1, random_packing());
    end
    flush_lanes();
    core_cycles(150);
    csr_write_word(ADDR_COUNTER_CLEAR, 32'h0);
    drain("clear in traffic");
    total = rows_received;
    low = total - ack_rows;
    high = total - request_rows;
    csr_read(ADDR_ROWS, value);
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("ROWS after a clear in traffic reads %0d, expected %0d to %0d", value, low, high));
    end
    csr_read(ADDR_XLOADS, value);
    if (longint'(value) > xloads_accepted - request_xloads) begin
      fail($sformatf("XLOADS after a clear in traffic reads %0d, at most %0d", value, xloads_accepted - request_xloads));
    end
    clear_counters();
    finish_test("csr", 0);
  endtask

  // a short block and one row in each lane
  static task normal_traffic(string what, int quads = 2);
    start_block(quads, 1'b1);
    for (int k = 0; k < 4; k++) begin
      random_row(take_row(k), 1, 4 * quads, 4 * quads, 1'b1, 1'b1, PACK_BANKS);
    end
    drain(what);
  endtask

  static task background_traffic(int rows, int span, bit clean_lane_2 = 1'b0);
    for (int i = 0; i < rows; i++) begin
      int lane;
      lane = pick(4);
      if (clean_lane_2 && lane == 2) begin
        lane = 3;
      end
      random_row(take_row(lane), 1, 24, span, 1'b1, pick(3) != 0, random_packing());
    end
    flush_lanes();
  endtask

  static task test_reset_core();
    logic [31:0] value;
    bit aborted;
    realtime rise_time;
    int quad [$];
    int first_quad;
    int column [$];
    logic [15:0] values [$];

    gap_percent = 5;
    out_mode = OUT_RANDOM;
    out_ready_percent = 70;
    arm_expect(2, 3);
    expect_register(ADDR_STATUS, 32'h4, "lane 2 armed");

    for (int round = 0; round < 2; round++) begin
      // reset in the middle of traffic
      start_block(128, 1'b1);
      background_traffic(300, 512, 1'b1);
      core_cycles(260 + pick(40));
      if (outstanding == 0) begin
        fail("reset_core: no result in flight at the reset");
      end
      #(core_period * (0.05 + 0.9 * real'(pick(100)) / 100.0));
      core_assert();
      core_cycles(4);
      fork
        begin
          if (round == 0) begin
            csr_transfer(1'b0, ADDR_ROWS, 32'h0, value, aborted);
          end else begin
            csr_transfer(1'b1, ADDR_INJECT, inject_word(5, 7), value, aborted);
          end
        end
        begin
          core_cycles(36);
          core_release();
          rise_time = $realtime;
          // the stream after a reset reloads x, and its first beat waits for ready
          first_quad = pick(QUAD_COUNT);
          quad.delete();
          quad.push_back(first_quad);
          for (int q = 0; q < 8; q++) begin
            if (q != first_quad) begin
              quad.push_back(q);
            end
          end
          start_block_with(quad);
          for (int k = 0; k < 4; k++) begin
            int other;
            column.delete();
            values.delete();
            for (int j = 0; j < 4; j++) begin
              column.push_back(4 * first_quad + j);
              values.push_back(random_mantissa());
            end
            do begin
              other = pick(8);
            end while (other == first_quad);
            column.push_back(4 * other + pick(4));
            values.push_back(random_mantissa());
            add_row(take_row(k), column, values, 1'b1, 1'b1, PACK_BANKS);
          end
          flush_lanes();
        end
      join
      if (aborted) begin
        fail("register access across the core reset cut off");
      end
      if (ack_time <= rise_time) begin
        fail("register access across the core reset acknowledged before the reset ended");
      end
      if (round == 0 && value !== 32'h0) begin
        fail($sformatf("ROWS read across the core reset returns %h, not the value after reset", value));
      end
      if (round == 1) begin
        inject_expected = inject_word(5, 7);
      end
      wait_ready_after_reset();
      drain("after the core reset");
      if (first_accept_after_reset != first_ready_cycle) begin
        fail($sformatf("first beat after the core reset taken in cycle %0d, fab_in_ready first 1 in cycle %0d",
                       first_accept_after_reset, first_ready_cycle));
      end
      expect_register(ADDR_INJECT, inject_expected, "INJECT after the core reset");
      check_counters("after the core reset");
      // lane 2 was armed before the first reset, and the reset cleared its count
      for (int i = 0; i < 8; i++) begin
        random_row(take_row(2), 3, 12, 32, 1'b1, 1'b1, PACK_BANKS);
      end
      drain("lane 2 after the core reset");
      check_counters("lane 2 after the core reset");
    end
    finish_test("reset_core");
  endtask

  static task test_reset_mgmt();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] word;
    bit aborted;
    realtime cut_at;
    gap_percent = 10;
    out_mode = OUT_RANDOM;
    out_ready_percent = 80;
    start_block(128, 1'b1);
    background_traffic(700, 512);
    for (int point = 0; point < 36; point++) begin
      bit write;
      write = (point % 2 == 1);
      previous = inject_expected;
      word = inject_word(5 + pick(3), pick(16));
      // from point 10 on the master's pins change as the reset falls, which is
      // swept across the mgmt_clk cycle after the tile first samples csr_req;
      // from point 26 on the reset falls before the tile samples csr_req, and
      // csr_req drops after the other pins, at the master's next falling edge
      master_reset_pins = (point >= 10 && point < 26);
      master_reset_pins_first = (point >= 26);
      fork
        begin
          csr_transfer(write, write ? ADDR_INJECT : ADDR_ID, word, value, aborted);
        end
        begin
          // the cut moves along the handshake from round to round
          @(posedge csr_req);
          if (point < 10) begin
            mgmt_assert($realtime + MGMT_PERIOD * (0.5 * point + 1.1) + 0.1 * point);
          end else if (point < 26) begin
            mgmt_assert($realtime + MGMT_PERIOD * (1.0 + 0.03 * (point - 10)));
          end else begin
            // within the half cycle before the rising edge that samples csr_req
            cut_at = away_from_edges($realtime + 0.15 + 0.18 * (point - 26));
            #(cut_at - $realtime);
            mgmt_edges_since_fall = 0;
            mgmt_rst_n = 1'b0;
            mgmt_fall_time = $realtime;
          end
        end
      join
      mgmt_release(mgmt_fall_time + MGMT_PERIOD * (4 + pick(3)) + 0.37);
      master_reset_pins = 1'b0;
      master_reset_pins_first = 1'b0;
      csr_read(ADDR_ID, value);
      if (value !== {16'h5350, 8'h01, 8'(multipliers)}) begin
        fail($sformatf("first read after the mgmt reset returns %h", value));
      end
      csr_read(ADDR_INJECT, value);
      if (value !== previous && !(write && value === word)) begin
        fail($sformatf("INJECT after the reset at point %0d reads %h (access %s, INJECT before it %h)", point, value,
                       write ? $sformatf("write of %h", word) : "read of ID", previous));
        // disarm what nobody armed and put INJECT back, so that each point is judged alone
        arm_expect(value[2:0], 0);
        arm_expect(previous[2:0], previous[11:8]);
        value = previous;
      end
      inject_expected = value;
    end
    finish_test("reset_mgmt");
  endtask

  // minimum resets from a random state, swept across a register handshake
  static task sweep_transfer(int which, int delay, bit write, real fraction);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] word;
    bit aborted;
    realtime at;
    previous = inject_expected;
    word = inject_word(5 + pick(3), 1 + pick(15));
    fork
      begin
        csr_transfer(write, write ? ADDR_INJECT : ADDR_ID, word, value, aborted);
      end
      begin
        @(posedge csr_req);
        if (which == 1) begin
          mgmt_cycles(delay);
          at = $realtime + MGMT_PERIOD * (1.0 + fraction);
        end else begin
          core_cycles(delay);
          at = $realtime + core_period * (1.0 + fraction);
        end
        if (which == 0) begin
          core_assert(at);
          core_release(core_fall_time + 8.0 * core_period + 0.01);
        end else if (which == 1) begin
          mgmt_assert(at);
          mgmt_release(mgmt_fall_time + 4.0 * MGMT_PERIOD + 0.01);
        end else begin
          both_assert(at);
          core_release(core_fall_time + 8.0 * core_period + 0.01);
          mgmt_release(mgmt_fall_time + 4.0 * MGMT_PERIOD + 0.01);
        end
      end
    join
    if (which == 0) begin
      if (aborted) begin
        fail("register access cut by a core reset alone");
      end else if (!write && value !== {16'h5350, 8'h01, 8'(multipliers)}) begin
        fail($sformatf("ID read across a core reset returns %h", value));
      end
    end
    wait_ready_after_reset();
    if (which != 0) begin
      csr_read(ADDR_ID, value);
      if (value !== {16'h5350, 8'h01, 8'(multipliers)}) begin
        fail($sformatf("first read after the mgmt reset returns %h", value));
      end
    end
    if (write) begin
      csr_read(ADDR_INJECT, value);
      if (value !== word && value !== ((which == 1) ? previous : 32'h0)) begin
        fail($sformatf("INJECT after a reset across its write reads %h (written %h, previous %h)", value, word, previous));
      end
      inject_expected = value;
    end
  endtask

  static task test_reset_min();
    realtime start;
    int span_core;
    int span_mgmt;
    logic [31:0] value;
    gap_percent = 10;
    out_mode = OUT_RANDOM;
    out_ready_percent = 70;

    // random start
    start_block(32, 1'b1);
    background_traffic(40 + pick(40), 128);
    repeat (2 + pick(3)) begin
      arm_expect(5 + pick(3), pick(16));
    end
    core_cycles(pick(200));

    // a minimum core reset and a minimum mgmt reset, alone and together, in traffic
    #(core_period * 0.37);
    core_reset_pulse(8.0 * core_period + 0.01);
    wait_ready_after_reset();
    normal_traffic("after a minimum core reset");
    start_block(32, 1'b1);
    background_traffic(60, 128);
    core_cycles(50);
    mgmt_assert();
    mgmt_release(mgmt_fall_time + 4.0 * MGMT_PERIOD + 0.01);
    expect_register(ADDR_ID, {16'h5350, 8'h01, 8'(multipliers)}, "after a minimum mgmt reset");
    drain("traffic across a minimum mgmt reset");
    check_counters("after a minimum mgmt reset");
    start_block(32, 1'b1);
    background_traffic(60, 128);
    core_cycles(80);
    both_assert();
    core_release(core_fall_time + 8.0 * core_period + 0.01);
    mgmt_release(mgmt_fall_time + 4.0 * MGMT_PERIOD + 0.01);
    wait_ready_after_reset();
    expect_register(ADDR_ID, {16'h5350, 8'h01, 8'(multipliers)}, "after both minimum resets");
    normal_traffic("after both minimum resets");
    check_counters("after both minimum resets");

    // length of one handshake
    start = $realtime;
    csr_read(ADDR_ID, value);
    span_core = int'((done_time - request_time) / core_period) + 4;
    span_mgmt = int'((done_time - request_time) / MGMT_PERIOD) + 2;
    note($sformatf("reset_min: a register read takes %0d core cycles", span_core - 4));

    for (int d = 0; d < span_core; d++) begin
      sweep_transfer(0, d, d % 2 == 1, real'(pick(100)) / 100.0);
      normal_traffic("after a core reset in a handshake");
    end
    for (int d = 0; d < span_mgmt; d++) begin
      sweep_transfer(1, d, d % 2 == 0, 0.2);
      sweep_transfer(1, d, d % 2 == 1, 0.7);
    end
    normal_traffic("after the mgmt resets");
    check_counters("after the mgmt resets");
    for (int d = 0; d < span_core; d += 3) begin
      sweep_transfer(2, d, d % 2 == 0, real'(pick(100)) / 100.0);
      normal_traffic("after both resets in a handshake");
    end
    finish_test("reset_min");
  endtask

  // a row index reused by a second matrix while the result link stalls
  static task test_reuse();
    int rows [$];
    gap_percent = 5;
    out_mode = OUT_RANDOM;
    out_ready_percent = 80;
    for (int i = 0; i < 160; i++) begin
      rows.push_back(take_row(i % 4));
    end
    for (int matrix = 0; matrix < 2; matrix++) begin
      start_block(64, 1'b1);
      rows.shuffle();
      foreach (rows[i]) begin
        random_row(rows[i], 1, 20, 256, 1'b1, 1'b0, random_packing());
      end
      if (matrix == 0) begin
        for (int i = 0; i < 32; i++) begin
          random_row(take_row(i % 4), 1, 20, 256, 1'b1, 1'b1, random_packing());
        end
      end
      start_block(64, 1'b1);
      rows.shuffle();
      foreach (rows[i]) begin
        random_row(rows[i], 0, 20, 256, 1'b0, 1'b1, random_packing());
        if (matrix == 0 && i == 100) begin
          stream_stall_results(700);
        end
      end
    end
    drain("reuse");

    // a few rows over many short blocks, so that a row's updates follow each other closely,
    // and the same rows again in the next matrix
    rows.delete();
    for (int i = 0; i < 24; i++) begin
      rows.push_back(take_row(i % 4));
    end
    for (int matrix = 0; matrix < 3; matrix++) begin
      out_ready_percent = (matrix == 1) ? 40 : 90;
      for (int block = 0; block < 24; block++) begin
        start_block(1 + pick(3), 1'b1);
        rows.shuffle();
        foreach (rows[i]) begin
          if (block == 0 || block == 23 || pick(4) != 0) begin
            random_row(rows[i], (block == 0 || block == 23) ? 0 : 1, 4, 4, block == 0, block == 23, random_packing());
          end
        end
      end
    end
    finish_test("reuse");
  endtask

  static function bit file_present(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  static task test_model();
    int beat_total;
    int result_total;
    beat_t beat;
    bit missing;
    missing = 1'b0;
    foreach (model_size[i]) begin
      model_size[i] = 32'hffff_ffff;
    end
    if (!file_present("tests/cases/model_sizes.hex") || !file_present("tests/cases/model_stream.hex")
        || !file_present("tests/cases/model_results.hex")) begin
      fail("model: tests/cases/model_sizes.hex, model_stream.hex or model_results.hex is missing");
      return;
    end
    $readmemh("tests/cases/model_sizes.hex", model_size);
    beat_total = int'(model_size[0]);
    result_total = int'(model_size[1]);
    if (model_size[0] == 32'hffff_ffff || model_size[1] == 32'hffff_ffff || beat_total <= 0 || result_total <= 0
        || beat_total > MODEL_BEATS || result_total > MODEL_RESULTS) begin
      fail($sformatf("model: sizes %h %h unusable (at most %0d beats and %0d results)",
                     model_size[0], model_size[1], MODEL_BEATS, MODEL_RESULTS));
      return;
    end
    for (int i = 0; i < beat_total; i++) begin
      model_stream[i] = 'x;
    end
    for (int i = 0; i < result_total; i++) begin
      model_result[i] = 'x;
    end
    $readmemh("tests/cases/model_stream.hex", model_stream);
    $readmemh("tests/cases/model_results.hex", model_result);
    for (int i = 0; i < result_total; i++) begin
      expect_t want;
      int row;
      if ($isunknown(model_result[i]) || !model_result[i][63]) begin
        fail($sformatf("model: result line %0d unreadable or without the valid bit", i + 1));
        return;
      end
      row = int'(model_result[i][58:48]);
      want.sum = model_result[i][47:0];
      want.replayed = {1'b0, model_result[i][59]};
      want.acc_error = {1'b0, model_result[i][61]};
      expected[row].push_back(want);
      outstanding++;
    end
    for (int i = 0; i < beat_total; i++) begin
      if ($isunknown(model_stream[i])) begin
        fail($sformatf("model: stream line %0d unreadable", i + 1));
        return;
      end
      beat = '0;
      beat.kind = (model_stream[i][1:0] == 2'b01) ? 2'(BEAT_XLOAD) : 2'(BEAT_DATA);
      beat.data = model_stream[i];
      beats.push_back(beat);
    end
    note($sformatf("model: %0d beats, %0d results", beat_total, result_total));
    match_any = 1'b1;
    gap_percent = 5;
    out_mode = OUT_RANDOM;
    out_ready_percent = 85;
    drain("model");
    check_counters("model");
  endtask

  // single rows without conflicts, one at a time
  static task latency_row(int row, int groups, bit first, bit last, int bound, ref int worst);
    int column [$];
    logic [15:0] value [$];
    int bank_order [8];
    for (int b = 0; b < 8; b++) begin
      bank_order[b] = b;
    end
    for (int g = 0; g < groups; g++) begin
      int count;
      bank_order.shuffle();
      count = (g == groups - 1) ? 1 + pick(4) : 4;
      for (int j = 0; j < count; j++) begin
        int c;
        bit fresh;
        do begin
          c = pick(128);
          fresh = (bank_of(c) == bank_order[j]);
          foreach (column[i]) begin
            if (column[i] == c) begin
              fresh = 1'b0;
            end
          end
        end while (!fresh);
        column.push_back(c);
        value.push_back(random_mantissa());
      end
    end
    add_row(row, column, value, first, last, PACK_ORDER);
    if (last) begin
      drain("latency row");
      if (last_latency > bound) begin
        fail($sformatf("row %0d of %0d groups took %0d cycles from its last beat to its result, bound %0d",
                       row, groups, last_latency, bound));
      end
      if (last_latency > worst) begin
        worst = last_latency;
      end
    end else begin
      wait_drain("latency first block");
    end
  endtask

  static task test_latency();
    int worst_single;
    int worst_last;
    int rows [$];
    worst_single = 0;
    worst_last = 0;
    gap_percent = 0;
    out_mode = OUT_ALWAYS;
    clear_counters();
    start_block(32, 1'b1);
    stream_gap(40);
    for (int i = 0; i < 24; i++) begin
      latency_row(take_row(pick(4)), 1 + pick(6), 1'b1, 1'b1, LATENCY_SINGLE_BLOCK, worst_single);
    end
    for (int i = 0; i < 8; i++) begin
      rows.push_back(take_row(i % 4));
      latency_row(rows[i], 1 + pick(3), 1'b1, 1'b0, 0, worst_last);
    end
    core_cycles(40);
    start_block(32, 1'b1);
    stream_gap(40);
    foreach (rows[i]) begin
      latency_row(rows[i], 1 + pick(3), 1'b0, 1'b1, LATENCY_LAST_BLOCK, worst_last);
    end
    note($sformatf("latency: single-block rows at most %0d cycles, last blocks at most %0d", worst_single, worst_last));
    $display("FIGURE tile_latency_cycles %0d", worst_single);
    finish_test("latency", 0);
  endtask

  static function bit name_known();
    return test_name inside {"workload", "spread4", "stencil", "backpressure", "replay", "csr", "reset_core",
                             "reset_mgmt", "reset_min", "reuse", "model", "latency"};
  endfunction

  static task run_test(string name);
    case (name)
      "workload": test_workload();
      "spread4": test_spread4();
      "stencil": test_stencil();
      "backpressure": test_backpressure();
      "replay": test_replay();
      "csr": test_csr();
      "reset_core": test_reset_core();
      "reset_mgmt": test_reset_mgmt();
      "reset_min": test_reset_min();
      "reuse": test_reuse();
      "model": test_model();
      "latency": test_latency();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
    end_checks();
  endtask

  // nothing in flight at the end of a run
  static task end_checks();
    if (name_known()) begin
      wait_drain("end of run");
      settle();
      if (outstanding != 0 || beats.size() != 0 || offer_active) begin
        fail($sformatf("%0d results due and %0d beats left at the end", outstanding, beats.size()));
      end
      if (fab_in_ready !== 1'b1 || fab_out_valid !== 1'b0) begin
        fail($sformatf("fab_in_ready %b, fab_out_valid %b at the end", fab_in_ready, fab_out_valid));
      end
    end
  endtask
