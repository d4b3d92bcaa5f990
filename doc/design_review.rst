Design review
=============

The plan was reviewed against the requirements before design work started. Each
finding below was worked through with a concrete failing case, and the plan was
fixed before the RTL was written. The last column names the test or run that
covers the fix. Test names are runs of the tile bench (``tb/spmv_tile_tb.sv``) or
the partition bench (``tb/spmv_lane_tb.sv``) unless they name a flow step.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 128-group row: the next row's first group overwrites the row's first
       replay slot five cycles before the check, and a replay reads wrong
       operands with a passing check.
     - serious
     - The lane queue holds while the next replay-buffer write would reach the
       first group of the oldest unchecked row. Replay runs from the failed row's
       first group up to the write pointer.
     - ``test=replay`` (tile), ``test=replay128`` (partition), pipeline model
       ``lane_pipeline.m``
   * - 2
     - An x load one beat behind a block's last group lands on the banks around
       that group's gather, which then reads the next block's entry with a
       matching residue.
     - serious
     - x-load words travel in each lane's stream. A partition writes a bank only
       after every earlier row has passed its check.
     - ``test=backpressure`` (tile), ``test=xload`` (partition), message model
       ``lane_messages.m``
   * - 3
     - A row dealt to two lanes in two blocks: with the result link stalled, the
       last-block update is served before the first-block write, and a stray
       block-0 sum remains.
     - serious
     - A row keeps its lane (lane = row[1:0]). The accumulator holds an update
       whose row has one in flight.
     - ``test=backpressure``, message model
   * - 4
     - A 16-nonzero row packed as one beat of four groups puts one group in each
       partition, and 12 of 16 products are lost.
     - serious
     - All groups of a row in a block travel in one lane, in order, with no other
       row between them.
     - reference model rejects such a stream (``model/test_spmv_model.py``), bench
       generators pack rows by the rule
   * - 5
     - 532 to 622 wires at each spine's foot against 578 usable vertical tracks in
       12 um.
     - serious
     - x loads ride on the group wires. Clock, reset, scan, control and status
       pins are on the partition's short south edge, leaving about 400 wires.
     - tile global route without overflow in either spine, ``scripts/check_floorplan.py``
       pin sides
   * - 6
     - A register behind a clock gate whose enable is 0 in reset sees no edge, so
       the lane queue's write pointer stays unknown.
     - moderate
     - The clock-gate wrapper opens the gate while its domain is in reset.
     - ``scripts/fourstate.sh``, ``test=reset_core``
   * - 7
     - A 27-point stencil on a 16-wide grid puts its columns on three banks under
       bank = column[2:0].
     - moderate
     - bank = column[2:0] XOR column[5:3].
     - ``test=stencil``
   * - 8
     - Over whole blocks with 512 cycles of x load, lockstep groups leave 7% of
       margin on the rate.
     - moderate
     - Each request slot runs one group ahead within its row. The rate is
       measured over whole blocks, and the accumulator takes two updates a cycle.
     - ``test=workload``, ``test=spread4``
   * - 9
     - Spine registers on the top's tree, 85 ps ahead of the partition's port
       registers, miss hold by about 25 ps at FF.
     - moderate
     - The top's tree clocks the spine registers at the partition's port-register
       latency from one-corner views. The partition budget keeps 6 ps of hold
       margin.
     - flat timing across both levels at FF
   * - 10
     - One source point per bump reads about 2.2% of drop at the top, over its 2%
       share.
     - moderate
     - Bumps on a 50 um array for each rail with 16 um pads, given as points on
       the M9 straps under each pad.
     - signoff ``ir`` at both levels

The tests and runs named above pass on the RTL of commit ``3bc79f4``, and again on
the frozen RTL of commit ``0c6a29e``. Flat timing across both levels (finding
9) failed at FF on the base run by 11.2 ps of hold on the partitions' result
registers to their spine registers; the partition's fast view reads those paths
about 15 ps kinder than its netlist, and paths into the partition 9 to 10 ps
kinder. The tile's closure ECO asks its hold repair for that much more on both
kinds of path, and flat timing on the final closure tile passes at SS (+3.1 ps)
and FF (+3.5 ps, also with the ECO partition), so finding 9 is covered by that run
(run record "Tile closure ECO: clock leaves, port registers and flat hold").
In the release run from a clean checkout it passes again on the tile that
``make tile-eco`` rebuilt: +4.3 ps at SS and +3.7 ps at FF, with the frozen and
with the ECO partition (run record "Release 1.0: make signoff from a clean
checkout").
The tile's global route of build ``tile_r3`` has no overflow in
either spine, with the spine wires through foot repeaters and the track budget
recounted with straps and clock (finding 5; run record "Tile with foot
repeaters, closed spine channels and a buffered clock tree"). The tile's IR drop
(finding 10) and crossings (finding 12) pass sign-off on the same tile.

Second review
-------------

A second reading of the plan raised three further cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A row index reused by a second matrix on another lane: the new matrix's
       first-block write overtakes the old matrix's last-block update waiting
       behind a stalled link, and both results are wrong with matching residues.
     - serious
     - The lane of every row of every matrix is row[1:0], so one lane's order
       protects the reused accumulator word.
     - ``test=reuse``, reference model lane rule, message model
   * - 12
     - The synchronizer's output falls asynchronously and reaches synchronous
       reset inputs and clock-gate enables, so some registers clear a cycle
       before others and a gate can pass a short pulse.
     - serious
     - Each reset synchronizer is followed by two plain flip-flops on the same
       clock, which drive every synchronous reset and gate override. The minimum
       reset length counts them.
     - ``test=reset_min``, signoff ``crossings``
   * - 13
     - A bit flip in an accumulator bank is found by the top's check with no
       defined outcome, and status bits added across blocks turn two replays into
       the uncorrectable code.
     - moderate
     - The result slot has an accumulator-error bit, set when the last-block check
       fails, and the row is still delivered. Status bits combine by OR.
     - ``test=replay`` (accumulator injection)
