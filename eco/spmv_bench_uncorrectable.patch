--- a/tb/spmv_lane_tb.sv
+++ b/tb/spmv_lane_tb.sv
@@ -94,6 +94,7 @@
   bit check_latency;
   bit forbid_conflicts;
   int worst_latency;
+  int row_latency[int];
   int row_done_pulses;
   int replay_pulses;
   int conflict_cycles;
@@ -122,7 +123,7 @@
   endfunction
 
   function automatic logic [RESULT_BITS-1:0] result_word(longint total, int row, bit first, bit last,
-                                                         bit replayed);
+                                                         bit replayed, bit uncorrectable = 1'b0);
     logic [RESULT_BITS-1:0] word;
     logic [63:0] pattern;
     pattern = total;
@@ -133,6 +134,7 @@
     word[63] = first;
     word[64] = last;
     word[65] = replayed;
+    word[66] = uncorrectable;
     return word;
   endfunction
 
@@ -190,7 +192,7 @@
 
   // one row of one block, up to four nonzeros a group in slots 0 upward, the last group partial
   task automatic add_row(int row, int columns[$], logic signed [15:0] mantissas[$], bit first, bit last,
-                         bit replayed, int per_group = 4);
+                         bit replayed, int per_group = 4, bit uncorrectable = 1'b0);
     int count;
     int groups;
     longint total;
@@ -224,11 +226,12 @@
       end
       stream.push_back(word);
     end
-    expected.push_back(result_word(total, row, first, last, replayed));
+    expected.push_back(result_word(total, row, first, last, replayed, uncorrectable));
     expected_row.push_back(row);
   endtask
 
-  task automatic add_random_row(int row, int count, bit first, bit last, bit replayed);
+  task automatic add_random_row(int row, int count, bit first, bit last, bit replayed,
+                                bit uncorrectable = 1'b0);
     int columns[$];
     logic signed [15:0] mantissas[$];
     for (int i = 0; i < count; i++) begin
@@ -240,18 +243,19 @@
       columns.push_back(column);
       mantissas.push_back(random_mantissa());
     end
-    add_row(row, columns, mantissas, first, last, replayed);
+    add_row(row, columns, mantissas, first, last, replayed, 4, uncorrectable);
   endtask
 
   // nonzero j of every group on bank j, so no two request slots meet on a bank
-  task automatic add_conflict_free_row(int row, int count, bit first, bit last);
+  task automatic add_conflict_free_row(int row, int count, bit first, bit last, bit replayed = 1'b0,
+                                       bit uncorrectable = 1'b0);
     int columns[$];
     logic signed [15:0] mantissas[$];
     for (int i = 0; i < count; i++) begin
       columns.push_back(64 * $urandom_range(0, 31) + i % 4);
       mantissas.push_back(random_mantissa());
     end
-    add_row(row, columns, mantissas, first, last, 1'b0);
+    add_row(row, columns, mantissas, first, last, replayed, 4, uncorrectable);
   endtask
 
   // groups of a given number of nonzeros, nonzero j on bank j
@@ -268,7 +272,7 @@
   endtask
 
   // every nonzero on one bank
-  task automatic add_bank_row(int row, int bank, int count, bit replayed);
+  task automatic add_bank_row(int row, int bank, int count, bit replayed, bit uncorrectable = 1'b0);
     int columns[$];
     logic signed [15:0] mantissas[$];
     for (int i = 0; i < count; i++) begin
@@ -277,7 +281,7 @@
       columns.push_back(8 * high + (high ^ bank));
       mantissas.push_back(random_mantissa());
     end
-    add_row(row, columns, mantissas, 1'b1, 1'b1, replayed);
+    add_row(row, columns, mantissas, 1'b1, 1'b1, replayed, 4, uncorrectable);
   endtask
 
   function automatic int lane_row(int index);
@@ -401,6 +405,7 @@
           end
         end
         latency = cycle - 1 - presented;
+        row_latency[int'(res_data[62:52])] = latency;
         if (latency > worst_latency) begin
           worst_latency = latency;
         end
@@ -582,13 +587,16 @@
       fail("sts_inject_pending still 1 after the replay");
     end
 
-    // two attempts replay the same row twice
+    // two attempts: the row fails its replay too and leaves uncorrectable
     inject(2);
-    add_random_row(lane_row(20), 512, 1'b0, 1'b1, 1'b1);
+    add_random_row(lane_row(20), 512, 1'b0, 1'b1, 1'b1, 1'b1);
     add_random_row(lane_row(21), 512, 1'b1, 1'b1, 1'b0);
     add_random_row(lane_row(22), 6, 1'b1, 1'b1, 1'b0);
     wait_idle("128-group row, two attempts");
-    expect_count("replays after two attempts", replay_pulses, 3);
+    expect_count("replays after two attempts", replay_pulses, 2);
+    if (sts_inject_pending) begin
+      fail("sts_inject_pending still 1 after the uncorrectable row");
+    end
 
     // a short failed row with a 128-group row behind it
     inject(1);
@@ -596,7 +604,7 @@
     add_random_row(lane_row(31), 512, 1'b1, 1'b1, 1'b0);
     add_random_row(lane_row(32), 9, 1'b1, 1'b1, 1'b0);
     wait_idle("short row ahead of a 128-group row");
-    expect_count("replays after the short row", replay_pulses, 4);
+    expect_count("replays after the short row", replay_pulses, 3);
 
     // The first group behind a 128-group row waits while the buffer is full, and is
     // copied once that row passes. Its own row then fails, so the replay reads it back.
@@ -610,7 +618,7 @@
     inject(1);
     stream.push_back(held);
     wait_idle("row behind a full replay buffer");
-    expect_count("replays after the row behind a full buffer", replay_pulses, 5);
+    expect_count("replays after the row behind a full buffer", replay_pulses, 4);
 
     // long carries in the row accumulator: 2^30 products that pass every multiple of
     // 2^32 up to 2^39, negative products, and groups of alternating sign that cross zero
@@ -625,7 +633,7 @@
     add_row(lane_row(51), columns, negative, 1'b1, 1'b1, 1'b0);
     add_row(lane_row(52), columns, alternating, 1'b1, 1'b1, 1'b0);
     wait_idle("long carries");
-    expect_count("replays after the long carries", replay_pulses, 5);
+    expect_count("replays after the long carries", replay_pulses, 4);
   endtask
 
   task automatic run_xload();
@@ -674,38 +682,41 @@
     end
     wait_idle("alternating rows and x loads");
 
-    // A wrong residue in the x bank fails every check of the row, so the row is
-    // replayed again and again and never sent. A core reset ends each case.
-    expect_count("sts_row_done pulses before the resets", row_done_pulses, results_seen);
+    // A wrong residue in the x bank fails both checks of the row. The row is replayed
+    // once and leaves uncorrectable, with the sum of the replay and its predicted residue.
+    expect_count("sts_row_done pulses before the wrong residues", row_done_pulses, results_seen);
     for (int pair = 0; pair < 3; pair++) begin
       for (int wrong = 0; wrong < 15; wrong++) begin
         int columns[$];
         logic signed [15:0] mantissas[$];
         logic signed [15:0] values[4];
         int start;
+        int predicted;
         values = '{-16'sd32768, 16'sd100, -16'sd1, 16'sd7};
         if (wrong == int'(residue(longint'(values[pair])))) begin
           continue;
         end
-        reset_dut();
-        row_done_pulses = 0;
         add_xload(0, values);
         stream[stream.size() - 1][16 + 20 * pair + 16 +: 4] = 4'(wrong);
         columns.push_back(pair);
         mantissas.push_back((pair == 0) ? 16'sd1 : (pair == 1) ? -16'sd1 : 16'sd2);
-        add_row(lane_row(70), columns, mantissas, 1'b1, 1'b1, 1'b0);
-        void'(expected.pop_back());
-        void'(expected_row.pop_back());
-        start = replay_pulses;
-        clocks(150);
-        if (replay_pulses - start < 2) begin
-          fail($sformatf("x residue %0d in place of %0d: %0d replays in 150 cycles, expected the row to fail every check",
-                         wrong, residue(longint'(values[pair])), replay_pulses - start));
+        add_row(lane_row(70), columns, mantissas, 1'b1, 1'b1, 1'b1, 4, 1'b1);
+        predicted = (int'(residue(longint'(mantissas[0]))) * wrong) % 15;
+        expected[expected.size() - 1][51:48] = 4'(predicted);
+        columns.delete();
+        mantissas.delete();
+        for (int i = 0; i < 3; i++) begin
+          columns.push_back($urandom_range(16, 63));
+          mantissas.push_back(random_mantissa());
         end
+        add_row(lane_row(71), columns, mantissas, 1'b1, 1'b1, 1'b0);
+        start = replay_pulses;
+        wait_idle($sformatf("x residue %0d in place of %0d", wrong, residue(longint'(values[pair]))));
+        clocks(100);
+        expect_count($sformatf("replays with x residue %0d in place of %0d", wrong, residue(longint'(values[pair]))),
+                     replay_pulses - start, 1);
       end
     end
-    reset_dut();
-    row_done_pulses = 0;
   endtask
 
   task automatic run_credits();
@@ -808,6 +819,276 @@
     expect_count("replays", replay_pulses, 0);
   endtask
 
+  task automatic load_all_quads();
+    for (int q = 0; q < 512; q++) begin
+      add_random_xload(q);
+    end
+    wait_idle("x load");
+  endtask
+
+  // rows of one lane after an injection of N attempts: the first N div 2 leave
+  // uncorrectable, and for an odd N the next one is replayed once
+  task automatic injected_rows(int attempts, int first_index, int count, int nonzeros);
+    for (int i = 0; i < count; i++) begin
+      bit uncorrectable;
+      bit replayed;
+      uncorrectable = (i < attempts / 2);
+      replayed = uncorrectable || (i == attempts / 2 && attempts % 2 == 1);
+      add_random_row(lane_row(first_index + i), (i == 0) ? nonzeros : $urandom_range(0, 24), 1'b1, 1'b1,
+                     replayed, uncorrectable);
+    end
+  endtask
+
+  task automatic run_replay_once();
+    int replays;
+    load_all_quads();
+
+    // one failed check, rows queued behind
+    inject(1);
+    injected_rows(1, 0, 8, 37);
+    wait_idle("one attempt");
+    expect_count("replays after one attempt", replay_pulses, 1);
+    if (sts_inject_pending) begin
+      fail("sts_inject_pending still 1 after one attempt");
+    end
+
+    // The failed flag is cleared when the replayed row passes, so the next row that fails
+    // once is replayed again and is not uncorrectable.
+    for (int i = 0; i < 6; i++) begin
+      inject(1);
+      injected_rows(1, 20 + 4 * i, 3, 1 + 9 * i);
+      wait_idle($sformatf("single attempt %0d", i));
+    end
+    expect_count("replays after single attempts", replay_pulses, 7);
+
+    // one failure in each of a row's two blocks: replayed in both, uncorrectable in neither
+    inject(1);
+    add_random_row(lane_row(50), 14, 1'b1, 1'b0, 1'b1);
+    add_random_row(lane_row(51), 5, 1'b1, 1'b1, 1'b0);
+    wait_idle("first block of a row");
+    inject(1);
+    add_random_row(lane_row(50), 22, 1'b0, 1'b1, 1'b1);
+    add_random_row(lane_row(52), 5, 1'b1, 1'b1, 1'b0);
+    wait_idle("last block of the row");
+    expect_count("replays after the two blocks", replay_pulses, 9);
+
+    // a failed row whose replay passes, with an x load behind it
+    inject(1);
+    add_bank_row(lane_row(60), 2, 8, 1'b1);
+    for (int q = 0; q < 16; q++) begin
+      add_changed_xload(q);
+    end
+    add_bank_row(lane_row(61), 2, 8, 1'b0);
+    wait_idle("x load behind a replayed row");
+    replays = replay_pulses;
+    expect_count("replays after the x load", replays, 10);
+  endtask
+
+  task automatic run_uncorrectable();
+    int once_latency;
+    int twice_latency;
+    int replays;
+    load_all_quads();
+
+    // two attempts: one replay, the row leaves once, the rows behind in order
+    inject(2);
+    injected_rows(2, 0, 10, 45);
+    wait_idle("two attempts");
+    expect_count("replays after two attempts", replay_pulses, 1);
+    if (sts_inject_pending) begin
+      fail("sts_inject_pending still 1 after two attempts");
+    end
+    replays = 1;
+
+    // three to seven attempts on rows waiting in the lane
+    for (int attempts = 3; attempts <= 7; attempts++) begin
+      inject(attempts);
+      injected_rows(attempts, 100 + 16 * attempts, 8, 4 * attempts);
+      wait_idle($sformatf("%0d attempts", attempts));
+      replays += attempts - attempts / 2;
+      expect_count($sformatf("replays after %0d attempts", attempts), replay_pulses, replays);
+    end
+
+    // A row that fails its replay leaves one cycle after its second check, as a row whose
+    // replay passes does, so a third pass would show as a later result.
+    check_latency = 1'b0;
+    for (int i = 0; i < 2; i++) begin
+      inject(1 + i);
+      add_conflict_free_row(lane_row(300 + 2 * i), 512, 1'b1, 1'b1, 1'b1, i == 1);
+      wait_idle($sformatf("conflict-free long row, %0d attempts", 1 + i));
+    end
+    once_latency = row_latency[lane_row(300)];
+    twice_latency = row_latency[lane_row(302)];
+    if (twice_latency > once_latency + 2 || twice_latency < once_latency - 2) begin
+      fail($sformatf("uncorrectable row left %0d cycles after its row end, a row replayed once %0d",
+                     twice_latency, once_latency));
+    end
+    replays += 2;
+    expect_count("replays after the long rows", replay_pulses, replays);
+
+    // the replay of the uncorrectable row reads the x entries from before the load behind it
+    inject(2);
+    add_bank_row(lane_row(400), 6, 8, 1'b1, 1'b1);
+    for (int q = 0; q < 16; q++) begin
+      add_changed_xload(q);
+    end
+    add_bank_row(lane_row(401), 6, 8, 1'b0);
+    add_bank_row(lane_row(402), 1, 5, 1'b0);
+    wait_idle("x load behind an uncorrectable row");
+    replays += 1;
+    expect_count("replays after the x load", replay_pulses, replays);
+  endtask
+
+  task automatic run_uncorrectable128();
+    logic [GROUP_BITS-1:0] held;
+    int start;
+    load_all_quads();
+
+    // 128-group rows, the first uncorrectable, one of 128 groups right behind it
+    inject(2);
+    add_random_row(lane_row(1), 512, 1'b1, 1'b1, 1'b1, 1'b1);
+    add_random_row(lane_row(2), 512, 1'b1, 1'b1, 1'b0);
+    add_random_row(lane_row(3), 3, 1'b1, 1'b1, 1'b0);
+    wait_idle("128-group row, two attempts");
+    expect_count("replays after two attempts", replay_pulses, 1);
+
+    // Three attempts with the next row in the buffer: the replay of the first row runs on
+    // over the second, whose own check then fails and restarts the replay at its first group.
+    inject(3);
+    add_random_row(lane_row(10), 400, 1'b1, 1'b1, 1'b1, 1'b1);
+    add_random_row(lane_row(11), 100, 1'b1, 1'b0, 1'b1);
+    add_random_row(lane_row(12), 7, 1'b1, 1'b1, 1'b0);
+    wait_idle("uncorrectable row with a replayed row behind it");
+    expect_count("replays after three attempts", replay_pulses, 3);
+
+    // The first group behind an uncorrectable 128-group row waits for a free slot, which
+    // opens when that row is sent. Its row then fails once and is replayed from that group.
+    inject(3);
+    add_random_row(lane_row(20), 512, 1'b1, 1'b1, 1'b1, 1'b1);
+    add_random_row(lane_row(21), 8, 1'b1, 1'b1, 1'b1);
+    held = stream.pop_back();
+    start = cycle;
+    while (expected.size() > 1 && cycle - start < IDLE_TIMEOUT) begin
+      @(posedge core_clk);
+    end
+    if (!sts_inject_pending) begin
+      fail("sts_inject_pending 0 with one attempt left for the row behind");
+    end
+    stream.push_back(held);
+    wait_idle("row behind an uncorrectable 128-group row");
+    expect_count("replays after the row behind the full buffer", replay_pulses, 5);
+
+    // a run of uncorrectable 128-group rows
+    inject(6);
+    for (int i = 0; i < 4; i++) begin
+      add_random_row(lane_row(30 + i), 512, 1'b1, 1'b1, i < 3, i < 3);
+    end
+    wait_idle("three uncorrectable 128-group rows");
+    expect_count("replays after six attempts", replay_pulses, 8);
+  endtask
+
+  // uncorrectable rows while the top returns no result credit
+  task automatic run_uncorrectable_stall();
+    int held_results;
+    int start;
+    load_all_quads();
+    res_hold = 1'b1;
+    inject(2);
+    injected_rows(2, 0, 12, 30);
+    clocks(600);
+    expect_count("results while no result credit is returned", results_seen, RESULT_BUFFER_DEPTH);
+    expect_count("replays while stalled", replay_pulses, 1);
+    for (int i = 0; i < 3; i++) begin
+      held_results = results_seen;
+      released_credits = 1;
+      clocks(80);
+      expect_count($sformatf("results after single credit %0d", i + 1), results_seen, held_results + 1);
+    end
+
+    res_hold = 1'b0;
+    wait_idle("release after the stall");
+
+    // injection while the partition waits for credits
+    res_hold = 1'b1;
+    held_results = results_seen;
+    for (int i = 0; i < RESULT_BUFFER_DEPTH; i++) begin
+      add_random_row(lane_row(20 + i), 6, 1'b1, 1'b1, 1'b0);
+    end
+    start = cycle;
+    while (results_seen < held_results + RESULT_BUFFER_DEPTH && cycle - start < IDLE_TIMEOUT) begin
+      @(posedge core_clk);
+    end
+    inject(5);
+    injected_rows(5, 40, 10, 12);
+    clocks(300);
+    expect_count("results while stalled with an injection", results_seen, held_results + RESULT_BUFFER_DEPTH);
+    res_hold = 1'b0;
+    free_delay_max = 6;
+    wait_idle("release after the injection");
+    expect_count("replays after the stall", replay_pulses, 4);
+
+    // random holds with uncorrectable rows in the stream
+    for (int round = 0; round < 6; round++) begin
+      inject(2 + round % 3);
+      injected_rows(2 + round % 3, 100 + 20 * round, 12, 4 + 8 * round);
+      while (expected.size() > 0) begin
+        res_hold = ($urandom_range(0, 2) == 0);
+        clocks($urandom_range(1, 30));
+      end
+      res_hold = 1'b0;
+      wait_idle($sformatf("random holds, round %0d", round));
+    end
+    expect_count("replays after the random holds", replay_pulses, 14);
+    expect_count("word credits returned", credits_seen, words_sent);
+  endtask
+
+  // a core reset in the second attempt of a 128-group row
+  task automatic run_uncorrectable_reset();
+    int delays[6] = '{1, 8, 30, 60, 90, 120};
+    int start;
+    int results_before;
+    foreach (delays[d]) begin
+      for (int c = 0; c < 2048; c++) begin
+        loaded[c] = 1'b0;
+      end
+      load_all_quads();
+      inject(2);
+      add_conflict_free_row(lane_row(10), 512, 1'b1, 1'b1, 1'b1, 1'b1);
+      add_random_row(lane_row(11), 20, 1'b1, 1'b1, 1'b0);
+      start = replay_pulses;
+      results_before = results_seen;
+      while (replay_pulses == start && cycle < WATCHDOG_CYCLES) begin
+        @(negedge core_clk);
+      end
+      clocks(delays[d]);
+      if (results_seen != results_before) begin
+        fail($sformatf("result of the twice-failing row before the reset, %0d cycles into its replay", delays[d]));
+      end
+      reset_dut();
+      row_done_pulses = 0;
+      if (sts_inject_pending) begin
+        fail("sts_inject_pending still 1 after the core reset");
+      end
+
+      // the reset clears the failed flag, so one more failure gives one replay
+      for (int c = 0; c < 2048; c++) begin
+        loaded[c] = 1'b0;
+      end
+      load_all_quads();
+      add_random_row(lane_row(20), 9, 1'b1, 1'b1, 1'b0);
+      wait_idle("rows after the reset");
+      start = replay_pulses;
+      inject(1);
+      injected_rows(1, 30, 4, 33);
+      wait_idle("one attempt after the reset");
+      expect_count("replays after the reset", replay_pulses - start, 1);
+      inject(2);
+      injected_rows(2, 40, 4, 17);
+      wait_idle("two attempts after the reset");
+      expect_count("replays after the reset", replay_pulses - start, 2);
+    end
+  endtask
+
   initial begin
     errors = 0;
     cycle = 0;
@@ -842,6 +1123,11 @@
       "xload": run_xload();
       "credits": run_credits();
       "lookahead": run_lookahead();
+      "replay_once": run_replay_once();
+      "uncorrectable": run_uncorrectable();
+      "uncorrectable128": run_uncorrectable128();
+      "uncorrectable_stall": run_uncorrectable_stall();
+      "uncorrectable_reset": run_uncorrectable_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/spmv_tile_link.svh
+++ b/tb/spmv_tile_link.svh
@@ -24,9 +24,6 @@
       if (slot[62]) begin
         fail($sformatf("row %0d: reserved bit 62 set", row));
       end
-      if (slot[60]) begin
-        fail($sformatf("row %0d: uncorrectable bit set", row));
-      end
       rows_received++;
       if (expected[row].size() == 0) begin
         fail($sformatf("row %0d returned with no result due (lost, repeated or spurious): %h", row, slot));
@@ -37,7 +34,7 @@
         // results compared as a set: the due entry of this row that matches
         foreach (expected[row][i]) begin
           if (expected[row][i].sum == slot[47:0] && expected[row][i].replayed[0] == slot[59]
-              && expected[row][i].acc_error[0] == slot[61]) begin
+              && expected[row][i].uncorrectable[0] == slot[60] && expected[row][i].acc_error[0] == slot[61]) begin
             pick_index = i;
             break;
           end
@@ -55,6 +52,11 @@
       end else if (slot[59] !== want.replayed[0]) begin
         fail($sformatf("row %0d: replayed bit %0d, expected %0d", row, slot[59], want.replayed[0]));
       end
+      if (want.uncorrectable == 2'(FLAG_EITHER)) begin
+        either_uncorrectable_lane[row % 4] += int'(slot[60]);
+      end else if (slot[60] !== want.uncorrectable[0]) begin
+        fail($sformatf("row %0d: uncorrectable bit %0d, expected %0d", row, slot[60], want.uncorrectable[0]));
+      end
       if (want.acc_error == 2'(FLAG_EITHER)) begin
         either_acc_error_seen += int'(slot[61]);
       end else if (slot[61] !== want.acc_error[0]) begin
--- a/tb/spmv_tile_stream.svh
+++ b/tb/spmv_tile_stream.svh
@@ -72,29 +72,32 @@
   endfunction
 
   // close a row's partial sum at its row-end group
-  static task close_row_block(int row, bit first, bit last, int replayed, int acc_error);
+  static task close_row_block(int row, bit first, bit last, int replayed, int acc_error, int uncorrectable);
     if (first) begin
       row_sum[row] = block_sum[row];
       row_replayed[row] = replayed;
+      row_uncorrectable[row] = uncorrectable;
     end else begin
       if (!row_open[row]) begin
         fail($sformatf("bench: row %0d continued without its first block", row));
       end
       row_sum[row] = row_sum[row] + block_sum[row];
       row_replayed[row] = combine_flag(row_replayed[row], replayed);
+      row_uncorrectable[row] = combine_flag(row_uncorrectable[row], uncorrectable);
     end
     block_sum[row] = 0;
     row_open[row] = 1'b1;
     if (last) begin
       expected[row].push_back('{sum: row_sum[row][47:0], replayed: flag_bits(row_replayed[row]),
-                                acc_error: flag_bits(acc_error)});
+                                uncorrectable: flag_bits(row_uncorrectable[row]), acc_error: flag_bits(acc_error)});
       outstanding++;
       row_open[row] = 1'b0;
     end
   endtask
 
   static task push_group(int row, bit row_end, bit first, bit last, logic [3:0] mask,
-                            int column [4], logic [15:0] value [4], int replayed, int acc_error);
+                            int column [4], logic [15:0] value [4], int replayed, int acc_error,
+                            int uncorrectable = FLAG_CLEAR);
     logic [127:0] group;
     lane_entry_t entry;
     group = random_group();
@@ -123,13 +126,14 @@
     entry.group = group;
     lane_queue[row % 4].push_back(entry);
     if (row_end) begin
-      close_row_block(row, first, last, replayed, acc_error);
+      close_row_block(row, first, last, replayed, acc_error, uncorrectable);
     end
   endtask
 
   // pack a row's nonzeros of one block into groups
   static task add_row(int row, int column [$], logic [15:0] value [$], bit first, bit last,
-                         int packing, int replayed = FLAG_CLEAR, int acc_error = FLAG_CLEAR);
+                         int packing, int replayed = FLAG_CLEAR, int acc_error = FLAG_CLEAR,
+                         int uncorrectable = FLAG_CLEAR);
     int bucket [8][$];
     int group_column [4];
     logic [15:0] group_value [4];
@@ -143,7 +147,7 @@
         group_column[j] = 0;
         group_value[j] = '0;
       end
-      push_group(row, 1'b1, first, last, 4'h0, group_column, group_value, replayed, acc_error);
+      push_group(row, 1'b1, first, last, 4'h0, group_column, group_value, replayed, acc_error, uncorrectable);
       return;
     end
     for (int i = 0; i < column.size(); i++) begin
@@ -208,7 +212,8 @@
           group_value[slot] = value[taken[t]];
         end
       end
-      push_group(row, left == 0, first, last, mask, group_column, group_value, replayed, acc_error);
+      push_group(row, left == 0, first, last, mask, group_column, group_value, replayed, acc_error,
+                 uncorrectable);
     end
   endtask
 
@@ -345,6 +350,7 @@
       row_sum[r] = 0;
       row_open[r] = 1'b0;
       row_replayed[r] = FLAG_CLEAR;
+      row_uncorrectable[r] = FLAG_CLEAR;
     end
     for (int c = 0; c < COLUMN_COUNT; c++) begin
       x_loaded[c] = 1'b0;
--- a/tb/spmv_tile_tb.sv
+++ b/tb/spmv_tile_tb.sv
@@ -56,6 +56,7 @@
   typedef struct packed {
     logic [47:0] sum;
     logic [1:0] replayed;
+    logic [1:0] uncorrectable;
     logic [1:0] acc_error;
   } expect_t;
 
@@ -195,6 +196,7 @@
   longint row_sum [ROW_COUNT];
   bit row_open [ROW_COUNT];
   int row_replayed [ROW_COUNT];
+  int row_uncorrectable [ROW_COUNT];
   expect_t expected [ROW_COUNT][$];
   longint accepted_at [ROW_COUNT][$];
   lane_entry_t lane_queue [4][$];
@@ -224,6 +226,7 @@
   int either_replayed_seen = 0;
   int either_replayed_lane [4] = '{0, 0, 0, 0};
   int either_acc_error_seen = 0;
+  int either_uncorrectable_lane [4] = '{0, 0, 0, 0};
   int last_latency = 0;
   bit match_any = 1'b0;
   longint first_accept_after_reset = -1;
@@ -269,6 +272,7 @@
   longint xloads_base = 0;
   longint replays_expected = 0;
   longint acc_errors_expected = 0;
+  longint uncorrectable_expected = 0;
   longint conflicts_expected = 0;
   logic [4:0] pending_expected = '0;
   logic [31:0] inject_expected = '0;
@@ -300,10 +304,10 @@
 
   // bench methods live in a class, since Verilator copies a module's tasks into every caller
   class bench;
-    `include "tb/spmv_tile_stream.svh"
-    `include "tb/spmv_tile_link.svh"
-    `include "tb/spmv_tile_register.svh"
-    `include "tb/spmv_tile_tests.svh"
+    `include "spmv_tile_stream.svh"
+    `include "spmv_tile_link.svh"
+    `include "spmv_tile_register.svh"
+    `include "spmv_tile_tests.svh"
   endclass
 
   initial begin
@@ -316,6 +320,7 @@
       row_sum[r] = 0;
       row_open[r] = 1'b0;
       row_replayed[r] = FLAG_CLEAR;
+      row_uncorrectable[r] = FLAG_CLEAR;
     end
   end
 
--- a/tb/spmv_tile_tests.svh
+++ b/tb/spmv_tile_tests.svh
@@ -16,11 +16,11 @@
   endfunction
 
   static task random_row(int row, int least, int most, int span, bit first, bit last, int packing,
-                            int replayed = FLAG_CLEAR, int acc_error = FLAG_CLEAR);
+                            int replayed = FLAG_CLEAR, int acc_error = FLAG_CLEAR, int uncorrectable = FLAG_CLEAR);
     int column [$];
     logic [15:0] value [$];
     random_columns(least + pick(most - least + 1), span, column, value);
-    add_row(row, column, value, first, last, packing, replayed, acc_error);
+    add_row(row, column, value, first, last, packing, replayed, acc_error, uncorrectable);
   endtask
 
   static function int random_packing();
@@ -91,6 +91,7 @@
     xloads_base = xloads_accepted;
     replays_expected = 0;
     acc_errors_expected = 0;
+    uncorrectable_expected = 0;
     conflicts_expected = 0;
     pending_expected = '0;
     inject_expected = '0;
@@ -164,6 +165,7 @@
     xloads_base = xloads_accepted;
     replays_expected = 0;
     acc_errors_expected = 0;
+    uncorrectable_expected = 0;
     conflicts_expected = 0;
   endtask
 
@@ -173,7 +175,7 @@
     expect_register(ADDR_XLOADS, 32'(xloads_accepted - xloads_base), {what, " XLOADS"});
     expect_register(ADDR_REPLAYS, 32'(replays_expected), {what, " REPLAYS"});
     expect_register(ADDR_ACC_ERRORS, 32'(acc_errors_expected), {what, " ACC_ERRORS"});
-    expect_register(ADDR_UNCORRECTABLE, 32'h0, {what, " UNCORRECTABLE"});
+    expect_register(ADDR_UNCORRECTABLE, 32'(uncorrectable_expected), {what, " UNCORRECTABLE"});
     expect_register(ADDR_STATUS, {27'h0, pending_expected}, {what, " STATUS"});
     csr_read(ADDR_CONFLICTS, value);
     if (conflicts == CONFLICTS_SOME) begin
@@ -542,19 +544,43 @@
     finish_test("backpressure", CONFLICTS_SOME);
   endtask
 
+  // flags of a lane's row after an injection of N attempts: the first N div 2 rows
+  // are uncorrectable, and for an odd N the next row is replayed once
+  static function int injected_replayed(int attempts, int index);
+    return (index < attempts / 2 || (index == attempts / 2 && attempts % 2 == 1)) ? FLAG_SET : FLAG_CLEAR;
+  endfunction
+
+  static function int injected_uncorrectable(int attempts, int index);
+    return (index < attempts / 2) ? FLAG_SET : FLAG_CLEAR;
+  endfunction
+
+  static task count_injection(int attempts);
+    replays_expected += attempts - attempts / 2;
+    uncorrectable_expected += attempts / 2;
+  endtask
+
   // traffic in the other lanes around a deterministic replay in one
   static task replay_case(int lane, int attempts, int nonzeros, int span, string what);
     int row;
+    int index;
     logic [31:0] status;
     arm_expect(lane, attempts);
     expect_register(ADDR_STATUS, {27'h0, pending_expected}, {what, " armed"});
     row = take_row(lane);
-    random_row(row, nonzeros, nonzeros, span, 1'b1, 1'b1, PACK_BANKS, attempts > 0 ? FLAG_SET : FLAG_CLEAR);
-    for (int i = 0; i < 12; i++) begin
-      random_row(take_row(i % 4), 4, 24, span, 1'b1, 1'b1, random_packing());
+    random_row(row, nonzeros, nonzeros, span, 1'b1, 1'b1, PACK_BANKS, injected_replayed(attempts, 0), FLAG_CLEAR,
+               injected_uncorrectable(attempts, 0));
+    index = 1;
+    for (int i = 0; i < 12 || index < (attempts + 1) / 2; i++) begin
+      if (i % 4 == lane) begin
+        random_row(take_row(lane), 4, 24, span, 1'b1, 1'b1, random_packing(), injected_replayed(attempts, index),
+                   FLAG_CLEAR, injected_uncorrectable(attempts, index));
+        index++;
+      end else if (i < 12) begin
+        random_row(take_row(i % 4), 4, 24, span, 1'b1, 1'b1, random_packing());
+      end
     end
     pending_expected[lane] = 1'b0;
-    replays_expected += attempts;
+    count_injection(attempts);
     drain(what);
     check_counters(what);
   endtask
@@ -713,10 +739,11 @@
       either_acc_error_seen = 0;
       for (int k = 0; k < 4; k++) begin
         either_replayed_lane[k] = 0;
+        either_uncorrectable_lane[k] = 0;
       end
       for (int i = 0; i < ((round % 2 == 0) ? 1600 : 640); i++) begin
         random_row(take_row(i % 4), 1, (round % 2 == 0) ? 6 : 28, 512, 1'b1, 1'b1, random_packing(),
-                   FLAG_EITHER, FLAG_EITHER);
+                   FLAG_EITHER, FLAG_EITHER, FLAG_EITHER);
       end
       flush_lanes();
       for (int t = 0; t < 5; t++) begin
@@ -729,7 +756,7 @@
         arm(order[i], attempts[order[i]]);
         inject_expected = inject_word(order[i], attempts[order[i]]);
         if (order[i] < 4) begin
-          replays_expected += attempts[order[i]];
+          count_injection(attempts[order[i]]);
         end else begin
           acc_errors_expected += attempts[4];
         end
@@ -740,6 +767,10 @@
         if (either_replayed_lane[k] != 1) begin
           fail($sformatf("injection into traffic: %0d rows of lane %0d replayed, expected 1", either_replayed_lane[k], k));
         end
+        if (either_uncorrectable_lane[k] != attempts[k] / 2) begin
+          fail($sformatf("injection into traffic: %0d rows of lane %0d uncorrectable, expected %0d",
+                         either_uncorrectable_lane[k], k, attempts[k] / 2));
+        end
       end
       if (either_acc_error_seen != attempts[4]) begin
         fail($sformatf("injection into traffic: %0d rows with the accumulator error, expected %0d",
@@ -1226,6 +1257,7 @@
       row = int'(model_result[i][58:48]);
       want.sum = model_result[i][47:0];
       want.replayed = {1'b0, model_result[i][59]};
+      want.uncorrectable = {1'b0, model_result[i][60]};
       want.acc_error = {1'b0, model_result[i][61]};
       expected[row].push_back(want);
       outstanding++;
@@ -1321,9 +1353,351 @@
     finish_test("latency", 0);
   endtask
 
+  // wait until the lane's injection count is spent
+  static task wait_pending_clear(int lane, string what);
+    logic [31:0] status;
+    for (int i = 0; i < 40; i++) begin
+      csr_read(ADDR_STATUS, status);
+      if (!status[lane]) begin
+        break;
+      end
+    end
+    if (status[lane]) begin
+      fail($sformatf("%s: STATUS %h, lane %0d still armed", what, status, lane));
+    end
+    pending_expected[lane] = 1'b0;
+  endtask
+
+  // one row over two blocks with injections of its own into each block
+  static task block_pair(int lane, int first_attempts, int last_attempts, string what);
+    int row;
+    row = take_row(lane);
+    if (first_attempts > 0) begin
+      arm_expect(lane, first_attempts);
+    end
+    random_row(row, 6, 20, 512, 1'b1, 1'b0, PACK_BANKS, injected_replayed(first_attempts, 0), FLAG_CLEAR,
+               injected_uncorrectable(first_attempts, 0));
+    replays_expected += first_attempts - first_attempts / 2;
+    wait_drain({what, ", first block"});
+    core_cycles(150);
+    if (first_attempts > 0) begin
+      wait_pending_clear(lane, {what, ", first block"});
+    end
+    start_block(128, 1'b1);
+    if (last_attempts > 0) begin
+      arm_expect(lane, last_attempts);
+    end
+    random_row(row, 6, 20, 512, 1'b0, 1'b1, PACK_BANKS, injected_replayed(last_attempts, 0), FLAG_CLEAR,
+               injected_uncorrectable(last_attempts, 0));
+    replays_expected += last_attempts - last_attempts / 2;
+    if (first_attempts >= 2 || last_attempts >= 2) begin
+      uncorrectable_expected += 1;
+    end
+    drain({what, ", last block"});
+    if (last_attempts > 0) begin
+      wait_pending_clear(lane, {what, ", last block"});
+    end
+  endtask
+
+  // a row of full groups, each on four banks, so that no request waits for a bank
+  static task spread_row(int row, int groups, int attempts);
+    int column [$];
+    logic [15:0] value [$];
+    int bank_order [8];
+    for (int b = 0; b < 8; b++) begin
+      bank_order[b] = b;
+    end
+    for (int g = 0; g < groups; g++) begin
+      bank_order.shuffle();
+      for (int j = 0; j < 4; j++) begin
+        int c;
+        do begin
+          c = pick(128);
+        end while (bank_of(c) != bank_order[j]);
+        column.push_back(c);
+        value.push_back(random_mantissa());
+      end
+    end
+    add_row(row, column, value, 1'b1, 1'b1, PACK_ORDER, injected_replayed(attempts, 0), FLAG_CLEAR,
+            injected_uncorrectable(attempts, 0));
+  endtask
+
+  // latency of a lone conflict-free row after an injection
+  static task injected_latency(int lane, int attempts, int groups, output int latency);
+    arm_expect(lane, attempts);
+    spread_row(take_row(lane), groups, attempts);
+    pending_expected[lane] = 1'b0;
+    count_injection(attempts);
+    drain("lone injected row");
+    latency = last_latency;
+  endtask
+
+  static task test_replay_once();
+    gap_percent = 10;
+    out_mode = OUT_RANDOM;
+    out_ready_percent = 85;
+    clear_counters();
+    start_block(128, 1'b1);
+    for (int k = 0; k < 4; k++) begin
+      replay_case(k, 1, 9 + pick(16), 512, $sformatf("one attempt, lane %0d", k));
+    end
+
+    // the failed flag is cleared when the replayed row leaves
+    for (int i = 0; i < 8; i++) begin
+      replay_case(i % 4, 1, 1 + pick(30), 512, $sformatf("one attempt again, lane %0d", i % 4));
+    end
+
+    // one failure in each block of a row: replayed, not uncorrectable
+    for (int k = 0; k < 4; k++) begin
+      block_pair(k, 1, 1, $sformatf("one attempt in each block, lane %0d", k));
+    end
+    check_counters("one attempt in each block");
+    finish_test("replay_once");
+  endtask
+
+  static task test_uncorrectable();
+    int once;
+    int twice;
+    gap_percent = 10;
+    out_mode = OUT_RANDOM;
+    out_ready_percent = 85;
+    clear_counters();
+    start_block(128, 1'b1);
+    for (int k = 0; k < 4; k++) begin
+      replay_case(k, 2, 9 + pick(16), 512, $sformatf("two attempts, lane %0d", k));
+    end
+    for (int attempts = 3; attempts <= 9; attempts++) begin
+      replay_case(pick(4), attempts, 1 + pick(24), 512, $sformatf("%0d attempts", attempts));
+    end
+
+    // An uncorrectable row leaves one cycle after its second check, as a row whose replay
+    // passes does, so a third pass would show as a later result.
+    gap_percent = 0;
+    out_mode = OUT_ALWAYS;
+    start_block(32, 1'b1);
+    for (int k = 0; k < 4; k++) begin
+      injected_latency(k, 1, 24, once);
+      injected_latency(k, 2, 24, twice);
+      note($sformatf("uncorrectable: lane %0d, 24-group row %0d cycles with one attempt, %0d with two", k, once, twice));
+      if (twice > once + 2 || twice < once - 2) begin
+        fail($sformatf("lane %0d: uncorrectable row took %0d cycles, a row replayed once %0d", k, twice, once));
+      end
+    end
+    check_counters("lone injected rows");
+    finish_test("uncorrectable");
+  endtask
+
+  static task test_uncorrectable128();
+    gap_percent = 10;
+    out_mode = OUT_RANDOM;
+    out_ready_percent = 85;
+    clear_counters();
+    start_block(128, 1'b1);
+    for (int k = 0; k < 4; k++) begin
+      replay_case(k, 2, 512, 512, $sformatf("128-group row, two attempts, lane %0d", k));
+    end
+    replay_case(pick(4), 3, 512, 512, "128-group row, three attempts");
+
+    // The first group behind an uncorrectable 128-group row waits for a free slot, which
+    // opens when that row is sent. Its row ends after that and fails the one check left.
+    begin
+      int long_row [4];
+      int short_row [4];
+      int column [4];
+      logic [15:0] value [4];
+      int waited;
+      for (int k = 0; k < 4; k++) begin
+        arm_expect(k, 3);
+      end
+      for (int k = 0; k < 4; k++) begin
+        long_row[k] = take_row(k);
+        random_row(long_row[k], 512, 512, 512, 1'b1, 1'b1, PACK_BANKS, FLAG_SET, FLAG_CLEAR, FLAG_SET);
+      end
+      for (int k = 0; k < 4; k++) begin
+        short_row[k] = take_row(k);
+        for (int j = 0; j < 4; j++) begin
+          column[j] = pick(512);
+          value[j] = random_mantissa();
+        end
+        push_group(short_row[k], 1'b0, 1'b1, 1'b1, 4'hf, column, value, FLAG_SET, FLAG_CLEAR);
+      end
+      flush_lanes();
+      waited = 0;
+      while (expected[long_row[0]].size() + expected[long_row[1]].size() + expected[long_row[2]].size()
+             + expected[long_row[3]].size() > 0 && waited < 6000) begin
+        core_cycles(1);
+        waited++;
+      end
+      expect_register(ADDR_STATUS, {27'h0, pending_expected}, "one attempt left behind the long rows");
+      for (int k = 0; k < 4; k++) begin
+        for (int j = 0; j < 4; j++) begin
+          column[j] = pick(512);
+          value[j] = random_mantissa();
+        end
+        push_group(short_row[k], 1'b1, 1'b1, 1'b1, 4'(1 + pick(15)), column, value, FLAG_SET, FLAG_CLEAR);
+        count_injection(3);
+      end
+      pending_expected[3:0] = 4'h0;
+      drain("rows behind uncorrectable 128-group rows");
+      check_counters("rows behind uncorrectable 128-group rows");
+    end
+    finish_test("uncorrectable128");
+  endtask
+
+  // a twice-failing row in every lane while the result link is stalled
+  static task test_uncorrectable_stall();
+    int index [4];
+    gap_percent = 0;
+    out_mode = OUT_RANDOM;
+    out_ready_percent = 90;
+    clear_counters();
+    start_block(128, 1'b1);
+    for (int k = 0; k < 4; k++) begin
+      arm_expect(k, 2);
+      index[k] = 0;
+    end
+    stream_stall_results(600);
+    for (int i = 0; i < 160; i++) begin
+      int lane;
+      lane = i % 4;
+      random_row(take_row(lane), 4, 32, 512, 1'b1, 1'b1, random_packing(), injected_replayed(2, index[lane]),
+                 FLAG_CLEAR, injected_uncorrectable(2, index[lane]));
+      index[lane]++;
+    end
+    for (int k = 0; k < 4; k++) begin
+      count_injection(2);
+    end
+    pending_expected[3:0] = 4'h0;
+    stall_low_longest = 0;
+    drain("first rows uncorrectable under a stall");
+    if (stall_low_longest < 100) begin
+      fail($sformatf("fab_in_ready low for at most %0d cycles in a row while the result link was stalled",
+                     stall_low_longest));
+    end
+    check_counters("first rows uncorrectable under a stall");
+
+    // armed while the link is stalled and every lane is backed up
+    for (int round = 0; round < 2; round++) begin
+      for (int k = 0; k < 4; k++) begin
+        either_replayed_lane[k] = 0;
+        either_uncorrectable_lane[k] = 0;
+      end
+      stream_stall_results(700);
+      for (int i = 0; i < 240; i++) begin
+        random_row(take_row(i % 4), 1, 24, 512, 1'b1, 1'b1, random_packing(), FLAG_EITHER, FLAG_CLEAR, FLAG_EITHER);
+      end
+      flush_lanes();
+      stall_low_longest = 0;
+      for (int i = 0; i < 2000 && stall_low_longest < 60; i++) begin
+        core_cycles(1);
+      end
+      for (int k = 0; k < 4; k++) begin
+        arm(k, 2 + round);
+        inject_expected = inject_word(k, 2 + round);
+        count_injection(2 + round);
+      end
+      drain("armed under a stall");
+      for (int k = 0; k < 4; k++) begin
+        if (either_replayed_lane[k] != 1 + round || either_uncorrectable_lane[k] != 1) begin
+          fail($sformatf("armed under a stall: lane %0d has %0d replayed and %0d uncorrectable rows, expected %0d and 1",
+                         k, either_replayed_lane[k], either_uncorrectable_lane[k], 1 + round));
+        end
+      end
+      check_counters("armed under a stall");
+    end
+    finish_test("uncorrectable_stall");
+  endtask
+
+  // a core reset in the second attempt of a 128-group row
+  static task test_uncorrectable_reset();
+    int row;
+    gap_percent = 0;
+    out_mode = OUT_ALWAYS;
+    for (int round = 0; round < 4; round++) begin
+      int lane;
+      int delay;
+      lane = round;
+      start_block(32, 1'b1);
+      arm_expect(lane, 2);
+      row = take_row(lane);
+      spread_row(row, 128, 2);
+      for (int i = 0; i < 24; i++) begin
+        if (i % 4 != lane) begin
+          random_row(take_row(i % 4), 1, 24, 128, 1'b1, 1'b1, random_packing());
+        end
+      end
+      flush_lanes();
+
+      // The first check comes within the latency bound of the row end, and the replay
+      // then gathers 128 groups, so these cycles lie inside the second attempt.
+      while (accepted_at[row].size() == 0) begin
+        core_cycles(1);
+      end
+      delay = 25 + pick(90);
+      core_cycles(delay);
+      if (expected[row].size() == 0) begin
+        fail($sformatf("round %0d: twice-failing row returned %0d cycles after its row end", round, delay));
+      end
+      core_assert();
+      core_cycles(30);
+      core_release();
+      wait_ready_after_reset();
+      expect_register(ADDR_STATUS, 32'h0, "STATUS after a reset in the second attempt");
+      check_counters("after a reset in the second attempt");
+
+      // traffic resumes, and the next failure in the lane is a first failure
+      normal_traffic("after a reset in the second attempt");
+      start_block(128, 1'b1);
+      replay_case(lane, 1, 4 + pick(20), 512, "one attempt after the reset");
+      replay_case(lane, 2, 4 + pick(20), 512, "two attempts after the reset");
+      replay_case((lane + 1) % 4, 3, 4 + pick(20), 512, "three attempts after the reset");
+    end
+    finish_test("uncorrectable_reset");
+  endtask
+
+  static task test_uncorrectable_counters();
+    int row;
+    int lane;
+    gap_percent = 10;
+    out_mode = OUT_RANDOM;
+    out_ready_percent = 85;
+    clear_counters();
+    check_counters("after the clear");
+    start_block(128, 1'b1);
+
+    // a row's status bits are the OR over its blocks, and it is counted once
+    block_pair(0, 2, 0, "uncorrectable first block");
+    block_pair(1, 0, 2, "uncorrectable last block");
+    block_pair(2, 2, 2, "uncorrectable in both blocks");
+    block_pair(3, 1, 2, "replayed first block, uncorrectable last block");
+    block_pair(0, 1, 0, "replayed first block");
+    check_counters("rows over two blocks");
+
+    // uncorrectable and accumulator error on one row
+    lane = pick(4);
+    arm_expect(4, 1);
+    arm_expect(lane, 2);
+    random_row(take_row(lane), 5, 20, 512, 1'b1, 1'b1, PACK_BANKS, FLAG_SET, FLAG_SET, FLAG_SET);
+    pending_expected[4] = 1'b0;
+    pending_expected[lane] = 1'b0;
+    acc_errors_expected += 1;
+    count_injection(2);
+    drain("uncorrectable row with an accumulator error");
+    check_counters("uncorrectable row with an accumulator error");
+
+    // a clear after uncorrectable rows, then more of them
+    clear_counters();
+    check_counters("after COUNTER_CLEAR");
+    for (int k = 0; k < 4; k++) begin
+      replay_case(k, 4 + k, 1 + pick(24), 512, $sformatf("%0d attempts after the clear", 4 + k));
+    end
+    finish_test("uncorrectable_counters");
+  endtask
+
   static function bit name_known();
     return test_name inside {"workload", "spread4", "stencil", "backpressure", "replay", "csr", "reset_core",
-                             "reset_mgmt", "reset_min", "reuse", "model", "latency"};
+                             "reset_mgmt", "reset_min", "reuse", "model", "latency", "replay_once", "uncorrectable",
+                             "uncorrectable128", "uncorrectable_stall", "uncorrectable_reset", "uncorrectable_counters"};
   endfunction
 
   static task run_test(string name);
@@ -1340,6 +1714,12 @@
       "reuse": test_reuse();
       "model": test_model();
       "latency": test_latency();
+      "replay_once": test_replay_once();
+      "uncorrectable": test_uncorrectable();
+      "uncorrectable128": test_uncorrectable128();
+      "uncorrectable_stall": test_uncorrectable_stall();
+      "uncorrectable_reset": test_uncorrectable_reset();
+      "uncorrectable_counters": test_uncorrectable_counters();
       default: fail($sformatf("unknown test '%s'", name));
     endcase
     end_checks();
