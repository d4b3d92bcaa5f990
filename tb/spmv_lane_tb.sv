module spmv_lane_tb;
  import spmv_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY_LIMIT = 12;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int IDLE_TIMEOUT = 8000;

  logic                   core_clk;
  logic                   core_rst_n;
  logic                   grp_valid;
  logic [GROUP_BITS-1:0]  grp_data;
  logic                   grp_credit;
  logic                   res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic                   res_credit;
  logic                   ctl_inject_valid;
  logic [3:0]             ctl_inject_attempts;
  logic                   sts_row_done;
  logic                   sts_replay;
  logic                   sts_conflict;
  logic                   sts_inject_pending;
  logic                   scan_en;
  logic                   scan_mode;
  logic [7:0]             scan_in;
  logic [7:0]             scan_out;

  spmv_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .grp_valid(grp_valid),
    .grp_data(grp_data),
    .grp_credit(grp_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .ctl_inject_valid(ctl_inject_valid),
    .ctl_inject_attempts(ctl_inject_attempts),
    .sts_row_done(sts_row_done),
    .sts_replay(sts_replay),
    .sts_conflict(sts_conflict),
    .sts_inject_pending(sts_inject_pending),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888;
    end
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // bench state
  string test_name;
  int cycle;
  int errors;

  logic [GROUP_BITS-1:0]  stream[$];
  logic [RESULT_BITS-1:0] expected[$];
  int expected_row[$];
  int present_cycle[$];

  logic signed [15:0] x_model[0:2047];
  bit loaded[0:2047];

  int grp_credits;
  int words_sent;
  int credits_seen;
  bit mid_row;
  int rows_begun;
  int row_window;

  int results_seen;
  int res_credits_given;
  int res_credits_before;
  int res_credits_prior;
  int pending_free;
  int free_wait;
  int free_delay_max;
  bit res_hold;
  int released_credits;

  bit check_latency;
  bit forbid_conflicts;
  int worst_latency;
  int row_done_pulses;
  int replay_pulses;
  int conflict_cycles;

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, text);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // residues and words
  function automatic logic [3:0] residue(longint value);
    longint remainder;
    remainder = value % 15;
    if (remainder < 0) begin
      remainder += 15;
    end
    return remainder[3:0];
  endfunction

  function automatic int bank_of(int column);
    return (column & 7) ^ ((column >> 3) & 7);
  endfunction

  function automatic logic [RESULT_BITS-1:0] result_word(longint total, int row, bit first, bit last,
                                                         bit replayed);
    logic [RESULT_BITS-1:0] word;
    logic [63:0] pattern;
    pattern = total;
    word = '0;
    word[47:0] = pattern[47:0];
    word[51:48] = residue(total);
    word[62:52] = row[10:0];
    word[63] = first;
    word[64] = last;
    word[65] = replayed;
    return word;
  endfunction

  function automatic logic [GROUP_BITS-1:0] xload_word(int quad, logic signed [15:0] values[4]);
    logic [GROUP_BITS-1:0] word;
    word = '0;
    word[1:0] = KIND_XLOAD;
    word[10:2] = quad[8:0];
    for (int j = 0; j < 4; j++) begin
      word[16 + 20 * j +: 16] = values[j];
      word[16 + 20 * j + 16 +: 4] = residue(longint'(values[j]));
    end
    return word;
  endfunction

  function automatic logic signed [15:0] random_mantissa();
    int pick;
    pick = $urandom_range(0, 19);
    if (pick == 0) begin
      return -16'sd32768;
    end
    if (pick == 1) begin
      return 16'sd32767;
    end
    if (pick == 2) begin
      return -16'sd1;
    end
    return 16'($urandom());
  endfunction

  // stream building
  task automatic add_xload(int quad, logic signed [15:0] values[4]);
    for (int j = 0; j < 4; j++) begin
      x_model[4 * quad + j] = values[j];
      loaded[4 * quad + j] = 1'b1;
    end
    stream.push_back(xload_word(quad, values));
  endtask

  task automatic add_random_xload(int quad);
    logic signed [15:0] values[4];
    for (int j = 0; j < 4; j++) begin
      values[j] = random_mantissa();
    end
    add_xload(quad, values);
  endtask

  task automatic add_changed_xload(int quad);
    logic signed [15:0] values[4];
    for (int j = 0; j < 4; j++) begin
      values[j] = x_model[4 * quad + j] ^ 16'h5a5b;
    end
    add_xload(quad, values);
  endtask

  // one row of one block, up to four nonzeros a group in slots 0 upward, the last group partial
  task automatic add_row(int row, int columns[$], logic signed [15:0] mantissas[$], bit first, bit last,
                         bit replayed, int per_group = 4);
    int count;
    int groups;
    longint total;
    logic [GROUP_BITS-1:0] word;
    count = columns.size();
    groups = (count == 0) ? 1 : (count + per_group - 1) / per_group;
    total = 0;
    for (int g = 0; g < groups; g++) begin
      word = '0;
      word[1:0] = KIND_MATRIX;
      word[12:2] = row[10:0];
      if (g == groups - 1) begin
        word[ROW_END_BIT] = 1'b1;
        word[FIRST_BLOCK_BIT] = first;
        word[LAST_BLOCK_BIT] = last;
      end
      for (int j = 0; j < per_group; j++) begin
        int index;
        int column;
        index = per_group * g + j;
        if (index < count) begin
          if (!loaded[columns[index]]) begin
            fail($sformatf("bench error: row %0d names column %0d, never loaded", row, columns[index]));
          end
          column = columns[index];
          word[MASK_LSB + j] = 1'b1;
          word[NONZERO_LSB + NONZERO_BITS * j +: 11] = column[10:0];
          word[NONZERO_LSB + NONZERO_BITS * j + 11 +: 16] = mantissas[index];
          total += longint'(mantissas[index]) * longint'(x_model[column]);
        end
      end
      stream.push_back(word);
    end
    expected.push_back(result_word(total, row, first, last, replayed));
    expected_row.push_back(row);
  endtask

  task automatic add_random_row(int row, int count, bit first, bit last, bit replayed);
    int columns[$];
    logic signed [15:0] mantissas[$];
    for (int i = 0; i < count; i++) begin
      int column;
      column = $urandom_range(0, 2047);
      while (!loaded[column]) begin
        column = $urandom_range(0, 2047);
      end
      columns.push_back(column);
      mantissas.push_back(random_mantissa());
    end
    add_row(row, columns, mantissas, first, last, replayed);
  endtask

  // nonzero j of every group on bank j, so no two request slots meet on a bank
  task automatic add_conflict_free_row(int row, int count, bit first, bit last);
    int columns[$];
    logic signed [15:0] mantissas[$];
    for (int i = 0; i < count; i++) begin
      columns.push_back(64 * $urandom_range(0, 31) + i % 4);
      mantissas.push_back(random_mantissa());
    end
    add_row(row, columns, mantissas, first, last, 1'b0);
  endtask

  // groups of a given number of nonzeros, nonzero j on bank j
  task automatic add_conflict_free_groups(int row, int per_group, int groups, bit first, bit last);
    int columns[$];
    logic signed [15:0] mantissas[$];
    for (int g = 0; g < groups; g++) begin
      for (int j = 0; j < per_group; j++) begin
        columns.push_back(64 * $urandom_range(0, 31) + j);
        mantissas.push_back(random_mantissa());
      end
    end
    add_row(row, columns, mantissas, first, last, 1'b0, per_group);
  endtask

  // every nonzero on one bank
  task automatic add_bank_row(int row, int bank, int count, bit replayed);
    int columns[$];
    logic signed [15:0] mantissas[$];
    for (int i = 0; i < count; i++) begin
      int high;
      high = i % 8;
      columns.push_back(8 * high + (high ^ bank));
      mantissas.push_back(random_mantissa());
    end
    add_row(row, columns, mantissas, 1'b1, 1'b1, replayed);
  endtask

  function automatic int lane_row(int index);
    return (index * 4) & 2047;
  endfunction

  function automatic int bank_column(int bank, int word);
    return 8 * word + ((word & 7) ^ bank);
  endfunction

  // four positions per group, and a negative column leaves its position empty
  task automatic add_placed_row(int row, int columns[$], logic signed [15:0] mantissas[$], bit first, bit last);
    int groups;
    longint total;
    logic [GROUP_BITS-1:0] word;
    groups = columns.size() / NONZEROS;
    total = 0;
    for (int g = 0; g < groups; g++) begin
      word = '0;
      word[1:0] = KIND_MATRIX;
      word[12:2] = row[10:0];
      if (g == groups - 1) begin
        word[ROW_END_BIT] = 1'b1;
        word[FIRST_BLOCK_BIT] = first;
        word[LAST_BLOCK_BIT] = last;
      end
      for (int j = 0; j < NONZEROS; j++) begin
        int column;
        column = columns[NONZEROS * g + j];
        if (column >= 0) begin
          word[MASK_LSB + j] = 1'b1;
          word[NONZERO_LSB + NONZERO_BITS * j +: 11] = column[10:0];
          word[NONZERO_LSB + NONZERO_BITS * j + 11 +: 16] = mantissas[NONZEROS * g + j];
          total += longint'(mantissas[NONZEROS * g + j]) * longint'(x_model[column]);
        end
      end
      stream.push_back(word);
    end
    expected.push_back(result_word(total, row, first, last, 1'b0));
    expected_row.push_back(row);
  endtask

  // top side of the partition ports
  always @(posedge core_clk) begin
    cycle++;
    res_credits_prior = res_credits_before;
    res_credits_before = res_credits_given;

    if (!core_rst_n) begin
      grp_valid <= 1'b0;
      grp_data <= '0;
      res_credit <= 1'b0;
      grp_credits = LANE_QUEUE_DEPTH;
      words_sent = 0;
      credits_seen = 0;
      mid_row = 1'b0;
      rows_begun = 0;
      results_seen = 0;
      res_credits_given = 0;
      res_credits_before = 0;
      res_credits_prior = 0;
      pending_free = 0;
      free_wait = 0;
    end else begin
      // word credits
      if (grp_credit) begin
        credits_seen++;
        grp_credits++;
        if (credits_seen > words_sent) begin
          fail($sformatf("grp_credit pulse %0d with only %0d words sent", credits_seen, words_sent));
        end
        if (grp_credits > LANE_QUEUE_DEPTH) begin
          fail($sformatf("%0d word credits, more than the queue holds", grp_credits));
        end
      end

      // send, a new row only inside the row window when one is set
      if (stream.size() > 0 && grp_credits > 0
          && !(row_window > 0 && stream[0][1:0] == KIND_MATRIX && !mid_row
               && rows_begun - res_credits_given >= row_window)) begin
        logic [GROUP_BITS-1:0] word;
        word = stream.pop_front();
        grp_valid <= 1'b1;
        grp_data <= word;
        grp_credits--;
        words_sent++;
        if (word[1:0] == KIND_MATRIX) begin
          if (!mid_row) begin
            rows_begun++;
          end
          mid_row = !word[ROW_END_BIT];
          if (word[ROW_END_BIT]) begin
            present_cycle.push_back(cycle);
          end
        end
      end else begin
        grp_valid <= 1'b0;
        grp_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
      end

      // results
      if (res_valid) begin
        logic [RESULT_BITS-1:0] want;
        int presented;
        int latency;
        results_seen++;
        assert (results_seen - res_credits_prior <= RESULT_BUFFER_DEPTH)
        else fail($sformatf("res_valid for result %0d with %0d result credits returned before it",
                            results_seen, res_credits_prior));
        presented = (present_cycle.size() > 0) ? present_cycle.pop_front() : -1;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected result %h", res_data));
        end else begin
          int row;
          want = expected.pop_front();
          row = expected_row.pop_front();
          if (res_data !== want) begin
            fail($sformatf("row %0d result %h, expected %h (sum %h/%h residue %0d/%0d row %0d flags %b/%b)",
                           row, res_data, want, res_data[47:0], want[47:0], res_data[51:48], want[51:48],
                           res_data[62:52], res_data[66:63], want[66:63]));
          end
        end
        latency = cycle - 1 - presented;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (check_latency) begin
          assert (latency <= LATENCY_LIMIT)
          else fail($sformatf("result %0d left %0d cycles after its row-end group, limit %0d",
                              results_seen, latency, LATENCY_LIMIT));
        end
        pending_free++;
      end

      // free result buffer entries
      res_credit <= 1'b0;
      if (free_wait > 0) begin
        free_wait--;
      end else if (pending_free > 0 && (!res_hold || released_credits > 0)) begin
        res_credit <= 1'b1;
        pending_free--;
        res_credits_given++;
        if (res_hold) begin
          released_credits--;
        end
        free_wait = $urandom_range(0, free_delay_max);
      end
    end

    // status
    if (core_rst_n) begin
      if (sts_row_done) begin
        row_done_pulses++;
      end
      if (sts_replay) begin
        replay_pulses++;
      end
      if (sts_conflict) begin
        conflict_cycles++;
        if (forbid_conflicts) begin
          fail("sts_conflict on columns that lie on distinct banks");
        end
      end
    end

    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL cycle %0d test %s: watchdog, %0d words queued, %0d results outstanding",
               cycle, test_name, stream.size(), expected.size());
      $finish;
    end
  end

  // sequencing
  task automatic clocks(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset_dut();
    core_rst_n = 1'b0;
    res_hold = 1'b0;
    released_credits = 0;
    free_delay_max = 0;
    row_window = 0;
    check_latency = 1'b0;
    forbid_conflicts = 1'b0;
    stream.delete();
    expected.delete();
    expected_row.delete();
    present_cycle.delete();
    ctl_inject_valid = 1'b0;
    ctl_inject_attempts = '0;
    clocks(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    clocks(4);
  endtask

  task automatic wait_idle(string what);
    int start;
    start = cycle;
    while (stream.size() > 0 || expected.size() > 0 || grp_credits != LANE_QUEUE_DEPTH) begin
      if (cycle - start > IDLE_TIMEOUT) begin
        fail($sformatf("%s: no progress for %0d cycles, %0d words queued, %0d results outstanding (next row %0d), %0d word credits",
                       what, IDLE_TIMEOUT, stream.size(), expected.size(),
                       (expected_row.size() > 0) ? expected_row[0] : -1, grp_credits));
        $display("BENCH FAIL");
        $finish;
      end
      @(posedge core_clk);
    end
    clocks(4);
  endtask

  task automatic inject(int attempts);
    int waited;
    @(negedge core_clk);
    ctl_inject_valid = 1'b1;
    ctl_inject_attempts = attempts[3:0];
    @(negedge core_clk);
    ctl_inject_valid = 1'b0;
    ctl_inject_attempts = '0;
    waited = 0;
    while (!sts_inject_pending && waited < 8) begin
      @(negedge core_clk);
      waited++;
    end
    if (!sts_inject_pending) begin
      fail($sformatf("sts_inject_pending still 0 %0d cycles after an injection of %0d", waited, attempts));
    end
  endtask

  task automatic expect_count(string what, int seen, int want);
    if (seen != want) begin
      fail($sformatf("%s: %0d, expected %0d", what, seen, want));
    end
  endtask

  // runs
  task automatic run_latency();
    int sizes[10] = '{4, 1, 0, 3, 8, 16, 2, 5, 12, 32};
    int per_group;
    for (int m = 0; m < 32; m++) begin
      add_random_xload(16 * m);
    end
    wait_idle("x load");

    check_latency = 1'b1;
    forbid_conflicts = 1'b1;
    for (int i = 0; i < 10; i++) begin
      add_conflict_free_row(lane_row(i), sizes[i], 1'b1, 1'b1);
      wait_idle($sformatf("isolated row %0d", i));
    end

    // The bound needs a result credit free when a row starts. Four rows in flight
    // can hold all four, so rows of four groups run back to back and shorter rows
    // are paced to at most two without a returned credit.
    per_group = (MULTIPLIERS < 4) ? MULTIPLIERS : 4;
    for (int i = 0; i < 16; i++) begin
      add_conflict_free_groups(lane_row(100 + i), per_group, 4, i % 2 == 1, i % 3 == 0);
    end
    wait_idle("back-to-back rows of four groups");
    row_window = 2;
    for (int i = 0; i < 24; i++) begin
      add_conflict_free_groups(lane_row(200 + i), per_group, 1 + i % 2, i % 2 == 1, i % 3 == 0);
    end
    wait_idle("paced short rows");
    row_window = 0;
    check_latency = 1'b0;
    forbid_conflicts = 1'b0;
    $display("worst latency %0d cycles", worst_latency);
    expect_count("replays", replay_pulses, 0);
  endtask

  task automatic run_replay128();
    logic [GROUP_BITS-1:0] held;
    int start;
    int columns[$];
    logic signed [15:0] positive[$];
    logic signed [15:0] negative[$];
    logic signed [15:0] alternating[$];
    for (int q = 0; q < 512; q++) begin
      add_random_xload(q);
    end
    add_random_row(lane_row(1), 10, 1'b1, 1'b0, 1'b0);
    add_random_row(lane_row(2), 21, 1'b0, 1'b1, 1'b0);
    add_random_row(lane_row(3), 7, 1'b1, 1'b1, 1'b0);
    wait_idle("rows ahead of the long row");
    expect_count("replays before injection", replay_pulses, 0);

    // one failed check on a 128-group row with rows queued behind it
    inject(1);
    add_random_row(lane_row(10), 512, 1'b1, 1'b1, 1'b1);
    add_random_row(lane_row(11), 1, 1'b1, 1'b1, 1'b0);
    add_random_row(lane_row(12), 0, 1'b0, 1'b1, 1'b0);
    add_random_row(lane_row(13), 40, 1'b1, 1'b0, 1'b0);
    add_random_row(lane_row(14), 13, 1'b1, 1'b1, 1'b0);
    add_random_row(lane_row(15), 128, 1'b1, 1'b1, 1'b0);
    add_random_row(lane_row(16), 3, 1'b0, 1'b0, 1'b0);
    wait_idle("128-group row, one attempt");
    expect_count("replays after one attempt", replay_pulses, 1);
    if (sts_inject_pending) begin
      fail("sts_inject_pending still 1 after the replay");
    end

    // two attempts replay the same row twice
    inject(2);
    add_random_row(lane_row(20), 512, 1'b0, 1'b1, 1'b1);
    add_random_row(lane_row(21), 512, 1'b1, 1'b1, 1'b0);
    add_random_row(lane_row(22), 6, 1'b1, 1'b1, 1'b0);
    wait_idle("128-group row, two attempts");
    expect_count("replays after two attempts", replay_pulses, 3);

    // a short failed row with a 128-group row behind it
    inject(1);
    add_random_row(lane_row(30), 5, 1'b1, 1'b1, 1'b1);
    add_random_row(lane_row(31), 512, 1'b1, 1'b1, 1'b0);
    add_random_row(lane_row(32), 9, 1'b1, 1'b1, 1'b0);
    wait_idle("short row ahead of a 128-group row");
    expect_count("replays after the short row", replay_pulses, 4);

    // The first group behind a 128-group row waits while the buffer is full, and is
    // copied once that row passes. Its own row then fails, so the replay reads it back.
    add_random_row(lane_row(40), 512, 1'b1, 1'b1, 1'b0);
    add_random_row(lane_row(41), 8, 1'b1, 1'b1, 1'b1);
    held = stream.pop_back();
    start = cycle;
    while (expected.size() > 1 && cycle - start < IDLE_TIMEOUT) begin
      @(posedge core_clk);
    end
    inject(1);
    stream.push_back(held);
    wait_idle("row behind a full replay buffer");
    expect_count("replays after the row behind a full buffer", replay_pulses, 5);

    // long carries in the row accumulator: 2^30 products that pass every multiple of
    // 2^32 up to 2^39, negative products, and groups of alternating sign that cross zero
    add_xload(511, '{-16'sd32768, -16'sd32768, -16'sd32768, -16'sd32768});
    for (int i = 0; i < 512; i++) begin
      columns.push_back(2044 + i % 4);
      positive.push_back(-16'sd32768);
      negative.push_back(16'sd32767);
      alternating.push_back(((i / 4) % 2 == 0) ? 16'sd32767 : -16'sd32768);
    end
    add_row(lane_row(50), columns, positive, 1'b1, 1'b1, 1'b0);
    add_row(lane_row(51), columns, negative, 1'b1, 1'b1, 1'b0);
    add_row(lane_row(52), columns, alternating, 1'b1, 1'b1, 1'b0);
    wait_idle("long carries");
    expect_count("replays after the long carries", replay_pulses, 5);
  endtask

  task automatic run_xload();
    for (int q = 0; q < 16; q++) begin
      add_random_xload(q);
    end
    wait_idle("x load");

    // a last group on one bank, directly followed by new entries for its columns
    add_random_row(lane_row(1), 6, 1'b1, 1'b0, 1'b0);
    add_bank_row(lane_row(2), 0, 8, 1'b0);
    add_changed_xload(9);
    add_changed_xload(11);
    add_changed_xload(13);
    add_changed_xload(15);
    add_changed_xload(0);
    add_changed_xload(2);
    add_changed_xload(4);
    add_changed_xload(6);
    add_bank_row(lane_row(3), 0, 8, 1'b0);
    add_bank_row(lane_row(4), 3, 8, 1'b0);
    add_changed_xload(9);
    add_changed_xload(11);
    add_changed_xload(13);
    add_changed_xload(15);
    add_bank_row(lane_row(5), 3, 8, 1'b0);
    wait_idle("x loads behind conflicting rows");
    if (conflict_cycles == 0) begin
      fail("no sts_conflict cycle on rows whose nonzeros share a bank");
    end

    // the row ahead of the x load fails its check, and its replay still reads the old entries
    inject(1);
    add_bank_row(lane_row(6), 5, 8, 1'b1);
    for (int q = 0; q < 16; q++) begin
      add_changed_xload(q);
    end
    add_bank_row(lane_row(7), 5, 8, 1'b0);
    wait_idle("x load behind a replayed row");
    expect_count("replays", replay_pulses, 1);

    // rows and x loads alternating
    for (int i = 0; i < 24; i++) begin
      add_bank_row(lane_row(40 + i), i % 8, 1 + i % 12, 1'b0);
      add_changed_xload((i * 5) % 16);
    end
    wait_idle("alternating rows and x loads");

    // A wrong residue in the x bank fails every check of the row, so the row is
    // replayed again and again and never sent. A core reset ends each case.
    expect_count("sts_row_done pulses before the resets", row_done_pulses, results_seen);
    for (int pair = 0; pair < 3; pair++) begin
      for (int wrong = 0; wrong < 15; wrong++) begin
        int columns[$];
        logic signed [15:0] mantissas[$];
        logic signed [15:0] values[4];
        int start;
        values = '{-16'sd32768, 16'sd100, -16'sd1, 16'sd7};
        if (wrong == int'(residue(longint'(values[pair])))) begin
          continue;
        end
        reset_dut();
        row_done_pulses = 0;
        add_xload(0, values);
        stream[stream.size() - 1][16 + 20 * pair + 16 +: 4] = 4'(wrong);
        columns.push_back(pair);
        mantissas.push_back((pair == 0) ? 16'sd1 : (pair == 1) ? -16'sd1 : 16'sd2);
        add_row(lane_row(70), columns, mantissas, 1'b1, 1'b1, 1'b0);
        void'(expected.pop_back());
        void'(expected_row.pop_back());
        start = replay_pulses;
        clocks(150);
        if (replay_pulses - start < 2) begin
          fail($sformatf("x residue %0d in place of %0d: %0d replays in 150 cycles, expected the row to fail every check",
                         wrong, residue(longint'(values[pair])), replay_pulses - start));
        end
      end
    end
    reset_dut();
    row_done_pulses = 0;
  endtask

  task automatic run_credits();
    int start;
    int held_results;
    int held_credits;
    for (int q = 0; q < 512; q++) begin
      add_random_xload(q);
    end
    wait_idle("x load");

    // no result credits returned: four results, then the queue fills and its credits stop
    res_hold = 1'b1;
    for (int i = 0; i < 100; i++) begin
      add_random_row(lane_row(i), $urandom_range(0, 12), 1'b1, 1'b1, 1'b0);
    end
    clocks(1500);
    held_results = results_seen;
    held_credits = credits_seen;
    clocks(300);
    expect_count("results while no result credit is returned", results_seen, RESULT_BUFFER_DEPTH);
    expect_count("results after a further 300 cycles", results_seen, held_results);
    expect_count("word credits after a further 300 cycles", credits_seen, held_credits);
    expect_count("top credits while the partition is stalled", grp_credits, 0);

    // one credit at a time
    for (int i = 0; i < 6; i++) begin
      start = results_seen;
      released_credits = 1;
      clocks(60);
      expect_count($sformatf("results after single credit %0d", i + 1), results_seen, start + 1);
    end

    // random release
    res_hold = 1'b0;
    free_delay_max = 3;
    wait_idle("release after the hold");
    free_delay_max = 0;

    // random holds with a steady stream
    for (int i = 0; i < 80; i++) begin
      add_random_row(lane_row(200 + i), $urandom_range(0, 20), 1'b1, 1'b1, 1'b0);
    end
    while (expected.size() > 0) begin
      res_hold = ($urandom_range(0, 3) == 0);
      clocks($urandom_range(1, 20));
    end
    res_hold = 1'b0;
    wait_idle("random result holds");
    expect_count("word credits returned", credits_seen, words_sent);
  endtask

  task automatic run_lookahead();
    int index;
    for (int q = 0; q < 32; q++) begin
      add_random_xload(q);
    end
    wait_idle("x load");

    // The first group has three nonzeros on one bank, which it holds for three
    // cycles, and none in slot k. Slot k asks early for the next group's nonzero on
    // that bank and waits, so the third cycle is a conflict cycle too. A group of
    // the next row is not asked for early.
    index = 0;
    for (int same_row = 1; same_row >= 0; same_row--) begin
      for (int slot = 0; slot < NONZEROS; slot++) begin
        for (int pass = 0; pass < 2; pass++) begin
          int bank;
          int start;
          int want;
          string arrangement;
          int columns[$];
          logic signed [15:0] mantissas[$];
          bank = (3 * slot + 5 * pass + same_row) % XBANKS;
          for (int j = 0; j < 2 * NONZEROS; j++) begin
            bit present;
            present = (j < NONZEROS) ? (j != slot) : (j == NONZEROS + slot);
            columns.push_back(present ? bank_column(bank, $urandom_range(0, 15)) : -1);
            mantissas.push_back(random_mantissa());
          end
          start = conflict_cycles;
          if (same_row == 1) begin
            add_placed_row(lane_row(index), columns, mantissas, 1'b1, 1'b1);
            arrangement = "one row";
            want = 3;
          end else begin
            add_placed_row(lane_row(index), columns[0:NONZEROS-1], mantissas[0:NONZEROS-1], 1'b1, 1'b1);
            add_placed_row(lane_row(index + 1), columns[NONZEROS:2*NONZEROS-1], mantissas[NONZEROS:2*NONZEROS-1],
                           1'b1, 1'b1);
            arrangement = "next row";
            want = 2;
          end
          index += 2;
          wait_idle($sformatf("slot %0d on bank %0d", slot, bank));
          expect_count($sformatf("conflict cycles, slot %0d on bank %0d, %s", slot, bank, arrangement),
                       conflict_cycles - start, want);
        end
      end
    end
    expect_count("replays", replay_pulses, 0);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    worst_latency = 0;
    row_done_pulses = 0;
    replay_pulses = 0;
    conflict_cycles = 0;
    core_rst_n = 1'b0;
    grp_valid = 1'b0;
    grp_data = '0;
    res_credit = 1'b0;
    ctl_inject_valid = 1'b0;
    ctl_inject_attempts = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int c = 0; c < 2048; c++) begin
      loaded[c] = 1'b0;
      x_model[c] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "latency";
    end

    reset_dut();
    row_done_pulses = 0;
    replay_pulses = 0;
    conflict_cycles = 0;
    case (test_name)
      "latency": run_latency();
      "replay128": run_replay128();
      "xload": run_xload();
      "credits": run_credits();
      "lookahead": run_lookahead();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    expect_count("sts_row_done pulses", row_done_pulses, results_seen);
    $display("%0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
