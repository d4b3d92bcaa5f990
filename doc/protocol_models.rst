Protocol models
===============

The ordering and replay rules of the lane stream are checked in two Murphi
models, which the rumur model checker explores exhaustively.
``model/murphi/lane_messages.m`` holds the messages between the top and two
partitions, from the dealer through the lane queues, the partitions and the
row accumulator to the result link. ``model/murphi/lane_pipeline.m`` holds one
partition cycle by cycle, from its boundary register through the lane queue,
the replay ring and the stages Q to K. ``make model`` runs
``model/murphi/run_models.sh``, which translates each model with rumur,
compiles the verifier with ``cc -O2 -mcx16`` and runs it on four threads in
``build/murphi``. The script fails when a model reports an error, when a
verifier runs past 300 s, or when a model with one of its rules removed does
not report the error that the rule prevents. Both models are kept at the
smallest size at which requests collide, and every idle field is undefined.

Message model
-------------

The dealer sends matrix groups and x-load words into two lanes against group
credits. An x-load word goes into both lanes in one step and needs a credit in
each. A row is opened by its first-block group and closed by its last-block
group, and in between it may be absent from a block. After closing, a row
index can be used again from the next block, which is how a matrix ending and
the next one reusing the row appear to the tile. The partition is abstract. It
issues groups from its queue into a window of unchecked groups, each gathering
the x block its banks hold. A row reserves a result credit when its first
group leaves the queue. A complete row at the head of the window is checked,
and the outcome is free. A failed check regathers every group in the window,
as the replay does. A passed row goes to the top's result buffer, and its
credit returns when the accumulator takes it. The accumulator takes the head
of either lane's result buffer into an in-order read-add-write pipeline and
holds an update whose row already has one there. A last-block update is taken
only when a slot of the result packer is free for it, and the result link
takes a finished row whenever it is not stalled.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - lanes
     - 2
     - 4
   * - row indices
     - 2, one per lane
     - 2,048
   * - blocks per row, first to last
     - up to 3
     - any
   * - groups per row and block
     - 1 or 2
     - up to 128
   * - lane queue and group credits
     - 1
     - 8
   * - unchecked groups per partition
     - 2
     - 128
   * - result buffer and result credits per lane
     - 2
     - 4
   * - updates in the accumulator pipeline
     - 2
     - 2 a cycle, fixed latency
   * - result packer slots
     - 1
     - 4 per beat

The model checks the following:

* Ownership: at most one update per accumulator word is in flight, group and
  result credits are conserved, and no queue, buffer or packer is written
  when full.
* Data: each row's final result counts every block in which the row was sent
  exactly once, holds no contribution of another use of the row index, and
  used only the x entries of each group's own block.
* Order: each lane's results reach the accumulator in the lane's stream
  order, each row's results arrive in block order, a first-block result never
  meets a live word, and a later-block result never meets an empty one.
* Deadlock: whenever work is pending, some step that moves work toward the
  link is enabled. No step moves work back, so all pending work can drain
  without new input. Rumur's own deadlock check also runs.

The model leaves out the residue arithmetic (a contribution is counted, not
summed), the injection count, the late change, the beat packing on the
fabric, and the latency of the credit pulses, which only delays the sender.
Two rows never share a lane. At most two uses of one row index are
outstanding, so the dealer waits before a third.

Pipeline model
--------------

A sender with group credits feeds the boundary register, which writes the
lane queue. A group leaving the queue head is written at the ring's write
pointer and enters stage A carrying that pointer. A row's first group leaves
only with a result credit, which the row holds until it passes its check, and
the top returns the credit at any later cycle. Stages R to K never stall,
and a bank conflict holds the group in A and the queue behind it. A passing
check at K frees the row's slots and moves the first pointer to the slot after
the row's last group. A mismatch is registered. In the next cycle every group
in A to K is squashed, the row sum at C is cleared and the replay pointer
takes the first pointer. The ring is then read from the replay pointer up to
the write pointer, one group a cycle, and issue resumes from the queue. The
queue holds whenever the next write would reach the first group of the oldest
unchecked row. An x-load word leaves the queue head only when every group that
left before it has passed its check, and it writes its four banks in stage A.
The x-load words alternate between two blocks, and each group is tagged with
its row and its place in the row.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - ring slots
     - 5
     - 128
   * - groups per row
     - 1 to 5
     - 1 to 128
   * - lane queue and group credits
     - 2
     - 8
   * - result credits
     - 4
     - 4
   * - stages from queue head to check
     - Q, A, R, M1, M2, S, C, K
     - the same

The model checks the following:

* Ownership: no ring slot of an unchecked row is written, a replay reads only
  slots of unchecked rows, the live slots are exactly those from the first
  pointer to the write pointer, and group and result credits are conserved,
  so a reissued row never reserves a second result credit.
* Data: every gather at R reads the x block of its own group, each row sum at
  C takes exactly the row's groups, and no x-load word is squashed.
* Order: rows pass K in stream order, and each row sum takes its groups in
  stream order.
* Deadlock: rumur reports any state whose every successor is itself.

The model leaves out the arithmetic and residues (the check outcome is free),
the per-slot issue one group ahead within a row (a conflict holds the whole
group in A), the result register (a passing row's result leaves at once), the
replayed status bit and the injection count.

Runs
----

The figures below are from ``make model`` with rumur 2025.02.02 on a 15-core
machine, four verifier threads per model.

.. list-table:: Model runs
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - state size
     - run time
   * - lane_messages
     - no error
     - 8,028,250
     - 39,181,052
     - 45 bytes
     - 48 s
   * - lane_pipeline
     - no error
     - 19,366,500
     - 97,140,720
     - 33 bytes
     - 143 s

Each rule under test is a constant in its model. The script sets it false in
a copy and runs that copy on one thread, so the search is breadth first and
the trace is the shortest. Every copy must fail with the error given here.

.. list-table:: Rules removed
   :header-rows: 1

   * - model
     - constant set false
     - error reported
     - states
   * - lane_pipeline
     - REPLAY_HOLD
     - ring slot of an unchecked row overwritten
     - 46,709
   * - lane_pipeline
     - X_HOLD
     - x load squashed
     - 36,121
   * - lane_messages
     - X_HOLD
     - row result used x entries of another block
     - 4,705
   * - lane_messages
     - ACC_HOLD
     - later-block result for a row with no first-block write
     - 3,719
   * - lane_messages
     - LANE_BY_ROW
     - later-block result for a row with no first-block write
     - 5,667

Counterexamples
---------------

Without the queue hold, the pipeline model sends a row of five groups, which
leaves the queue into ring slots 0 to 4 with gaps. In cycle 11 its last group
is in A and the next row's first group is at the queue head with the write
pointer at 5, which is slot 0. The write goes ahead six cycles before the long
row's check, over the long row's first group. A mismatch on the long row would
then reissue the next row's group as its first group. This is finding 1 of the
design review at the model's ring size.

Without the x-load hold, the pipeline model sends a one-group row, and the
x-load word of the next block reaches the queue head while the row is at K.
The word leaves for A in the cycle in which the row fails its check, so the
squash in the following cycle would take an x-load word that the ring does not
hold. If its banks were written first, the replay would gather the next
block's entries. The message model finds the second outcome. A single-block
row is issued, the next block's x-load word leaves while the row is
unchecked, the check fails, and the replay gathers the new entries, so the
row leaves with a sum from the wrong block.

Without the accumulator hold, a row with a first-block result in block 0 and
a middle result in block 1 has both results in its lane's result buffer. The
first-block update is taken, and the middle update is taken before the
first-block write and reads a word that holds no sum.

Without the lane binding, a row is sent in one lane in block 0 and in the
other lane in block 1. The block 1 result reaches the accumulator first and
reads a word that holds no sum, which is finding 3 of the design review.

With every rule in place neither model reports an error.

Decisions for the specification
-------------------------------

The models fix the following points, which the interface specification must
state:

#. A row's use of its accumulator word runs from its first-block result to
   its last-block result, and the tile has no other notion of a matrix. A
   first-block result writes the word without reading it. A middle result
   reads, adds and writes it. A last-block result reads and adds, is checked
   and leaves, and is not written back. A single-block result leaves without
   reading or writing the word.
#. An update is in flight from its read until its write, or until a
   last-block update enters the result packer. A later update for the same
   row waits at the head of its lane's result buffer, and the other lanes
   pass it. Lane = row[1:0] and bank = row[2:0], so two lanes never share a
   bank, and all updates of one row come from one lane in stream order.
#. A last-block result is taken from the result buffer only when a packer
   slot is free for it. First-block and middle results never wait for the
   result link. While fab_out_ready is low, a lane stops at its first
   last-block result, and then its partition runs out of result credits.
#. A row reserves its result credit when its first group leaves the lane
   queue, and holds it until its result is sent. Groups reissued by a replay
   reserve nothing. The check at K therefore never waits for a credit.
#. A stream that breaks lane = row[1:0] has undefined behaviour, because a
   later-block result of the row can reach the accumulator before its
   first-block write.
#. The ring pointers carry a wrap bit (8 bits for 128 slots). The occupancy is
   the write pointer minus the first pointer modulo 256. The queue holds while
   the occupancy is 128, so the ring fills completely and a 128-group row
   fits. A hold at 127 would never let a 128-group row finish. With no row
   unchecked, the first pointer equals the write pointer and nothing holds.
#. Every group carries its 8-bit ring pointer to K. A passing row-end group
   sets the first pointer to its own pointer plus one.
#. The queue hold, the x-load condition and the replay start use the first
   pointer as it stands at the start of the cycle. A row that passes in cycle
   t releases the hold in cycle t+1.
#. The compare at K is registered. In the following cycle every group in A to
   K is squashed, the queue head does not leave, the row sum at C is cleared
   and the replay pointer takes the first pointer. A group that left the
   queue in the mismatch cycle is already in the ring and is reissued.
#. The replay reads one slot a cycle up to the write pointer, and no group
   leaves the queue meanwhile. Reissued groups are arbitrated for banks and
   gather x again. A mismatch during a replay restarts it from the new first
   pointer.
#. An x-load word leaves the queue head only when the occupancy is 0 and no
   replay runs. It writes its four banks in stage A. The group behind it
   reaches R two cycles later at the earliest, so it reads the new entries.
#. A bank conflict holds Q and A only. A bubble enters R, and R to K never
   stall.
#. The replayed bit is set only on a row whose own check failed. A later row
   that was squashed and reissued and passes its first check has
   replayed = 0.

Directed tests
--------------

Each counterexample is a directed test of the tile testbench. The
injection is one forced mismatch, loaded before the stream into the named
partition.

.. list-table:: Tests from the counterexamples
   :header-rows: 1

   * - test
     - stream
     - stall or injection
     - expected outcome
   * - replay_full_ring
     - Row 4 with 128 groups of four nonzeros on consecutive columns (no
       bank conflicts), directly followed by row 8 with one group, both in
       lane 0. Repeat with 127 groups.
     - One mismatch in u_lane0.
     - Row 4 leaves with its exact sum and replayed = 1, then row 8 with its
       exact sum and replayed = 0. With 128 groups, row 8's group leaves the
       lane queue only after row 4 has passed its check. Without injection
       both rows finish.
   * - x_load_behind_replay
     - Row 1 as a single-block row of one group on columns 0 to 3 in block 0,
       directly followed by the x-load beats of block 1, whose entries at
       columns 0 to 3 differ from block 0's, then row 5 on the same columns
       in block 1.
     - One mismatch in u_lane1.
     - Row 1 leaves with the sum over block 0's entries and replayed = 1. Row
       5 leaves with the sum over block 1's entries. In lane 1 the first
       x-load word of block 1 leaves the queue only after row 1 has passed.
   * - accumulator_back_to_back
     - Row 2 as a single-block row in block 0, followed in lane 2 by row 6
       with first_block in block 0, a middle block 1 and last_block in block
       2. Enough single-block rows in lanes 0, 1 and 3 finish ahead of row 2
       to fill the result queue.
     - fab_out_ready low from the start until 100 cycles after row 6's
       block 1 group has been accepted, then high.
     - Row 2 leaves before row 6. Row 6 leaves with the sum of all three
       blocks and the accumulator-error bit 0.
   * - link_stall_block_boundary
     - Row 100 in lane 0 in block 0 (first_block) and block 1 (last_block),
       with rows in lanes 1 to 3 in both blocks.
     - fab_out_ready low for 530 cycles across the block boundary.
     - Row 100 leaves once, with the sum of both blocks and the
       accumulator-error bit 0. The reference model rejects the same stream
       with row 100 in lane 1 in block 1.

Uncorrectable-row change
------------------------

The pipeline model covers the replay rules, so it carries the change behind the
constant ``UNCORRECTABLE_ROWS``, which is false in the file and gives the frozen
release. ``make model`` runs the file as it stands and a copy with the constant
set true. With the change, the check keeps a failed flag for the oldest unchecked
row. A mismatch with the flag clear squashes as before, and a mismatch with the
flag set frees the row's ring slots, moves the first pointer and returns its
result credit, as a pass does, and squashes nothing. The flag and a reference
count of the row's checks are undefined in the frozen copy, so its state count is
unchanged.

With the change the model also checks that no row is checked a third time and
that a row is sent as uncorrectable only at its second check. Every check of the
frozen release still holds, in particular stream order at K, the ownership of the
ring slots and the conservation of result credits while a replay runs on behind a
row that was sent without passing.

The message model needs no switch. Its check outcome is already free, so a row
sent after a failed check is one of its paths, and it does not model the status
bits.

.. list-table:: Runs with the change
   :header-rows: 1

   * - model
     - constants
     - result
     - states
     - rules fired
     - run time
   * - lane_pipeline
     - ``UNCORRECTABLE_ROWS`` false (frozen)
     - no error
     - 19,366,500
     - 97,140,720
     - 160 s
   * - lane_pipeline_uncorrectable
     - ``UNCORRECTABLE_ROWS`` true
     - no error
     - 25,391,280
     - 137,952,480
     - 235 s
   * - pipeline_uncorrectable_no_failed_clear
     - ``UNCORRECTABLE_ROWS`` true, ``FAILED_CLEAR`` false
     - row sent as uncorrectable before its second check
     - 1,479,373
     - 5,649,762
     - 37 s

These runs were made with rumur 2025.02.02 on four threads, the last on one
thread, on a machine shared with other jobs, so the run times are longer than in
the table above. The changed model runs within 65 s of the script's 300 s limit.
Without the rule that clears the flag when its row is sent, a row that passes
after one replay leaves the flag set, and the next row's first mismatch sends
that row as uncorrectable without a replay. With every rule in place the changed
model reports no error, and there is no counterexample to turn into a test.
