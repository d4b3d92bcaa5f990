Partition mutant runs
=====================

Mutants
-------

``signoff run signoff/spmv_lane.toml --only lock,design,bench,mutants`` was run on
the frozen partition RTL (``0c6a29e``) with the tile bench and the partition bench
of ``[[extra_bench]]``. It caught 26 of the 30 mutants of the general draw, just
over the bar, and left four survivors.

.. list-table:: Survivors of the first run
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 0
     - ``u_window.next_pending[2]`` stuck at 0 in the request of slot 2
     - Not equivalent, caught by the new run ``+test=lookahead``
   * - 12
     - ``bank_enable[4]`` stuck at 1 at the enable pin of x bank 4
     - Equivalent, left
   * - 23
     - ``u_replay.copied`` never set
     - Equivalent, left
   * - 28
     - ``u_replay.copied`` stuck at 0
     - Equivalent, left

Mutant 0 stops slot 2 from asking for nonzero 2 of the next group of the row
while the head group still holds the window. The sums stay correct, because the
nonzero is served once its group reaches the head, but the request that the
interface specification describes is never made, so a cycle in which that request
would be refused shows no conflict. The run ``+test=lookahead`` sends, for each
slot k and two banks, a row of two groups. The first group has its other three
nonzeros on one bank, and the second has only nonzero k, on the same bank. Slot k
must wait for that bank in each of the three cycles in which the first group is at
the head, so the row gives exactly three ``sts_conflict`` cycles. When the second
group opens the next row, it is not asked for early and the count is two. The run
takes 355 cycles. On the frozen RTL it passes (seeds 1 to 8). On a copy of the RTL
with the mutant applied it fails on both rows of slot 2:

.. code-block:: text

   BENCH FAIL cycle 146 test lookahead: conflict cycles, slot 2 on bank 7, one row: 2, expected 3
   BENCH FAIL cycle 165 test lookahead: conflict cycles, slot 2 on bank 4, one row: 2, expected 3

A copy in which the next group of another row may also be requested fails the
next-row cases of the same run.

Mutant 12 keeps x bank 4 enabled in every cycle. Its write enable is unchanged,
and every write already has the enable asserted, so the bank contents are the same
in every cycle. The extra reads change the bank output only in cycles after the
bank was idle. A slot's read register is clocked only while its grant is valid,
and it takes the output of the bank that granted it in the cycle before, whose
enable was therefore asserted at the same address in both designs. No output
can differ. Both properties (a write implies the enable, and a valid slot reads a
bank enabled one cycle earlier) were proved by k-induction on
``spmv_lane_window`` with SymbiYosys and smtbmc z3, with the clock gates replaced
by unconstrained clocks. The same proof with the slot reading the neighbouring
bank fails in one step. The mutant check could not settle it itself because it
cuts the SRAM out and compares the enable pin directly.

Mutants 23 and 28 remove the flag that stops the lane queue head from being
copied into the replay buffer more than once. The head is then written again in
every cycle in which it waits, at the same address and with the same data,
because both the head register and the write pointer change only when the head
is loaded, which clears the flag. The buffer is not full in those cycles, so a
replay read never uses that address. The buffer contents, and every read from it,
are the same, so no input sequence tells either mutant apart.

.. list-table:: General draw
   :header-rows: 1

   * - Run
     - Caught
     - Survivors
   * - Before
     - 26 of 30 (86.7%)
     - 0, 12, 23, 28
   * - After ``+test=lookahead``
     - 27 of 30 (90.0%)
     - 12, 23, 28

The control draw is unchanged at 19 of 20. Its survivor, mutant 102, keeps the
result register's clock gate open, so ``res_data`` changes while ``res_valid`` is
0, and the interface specification leaves that unspecified. The partition bench
counts for this check only through ``[[extra_bench]]``, so at a release the figures
are the tile bench's own, 26 of 30 and 18 of 20. Coverage and gate-level
simulation were not rerun with the new run.
