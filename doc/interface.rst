Interface specification
=======================

The tile ``spmv_tile`` receives matrix groups and vector loads on a 512-bit fabric
link, computes one partial row sum per row and column block in four partitions
(``u_lane0`` to ``u_lane3``, each an instance of ``spmv_lane``), accumulates the
partial sums across column blocks and returns finished rows on a 256-bit result
link. A register port on its own clock gives identification, counters and
residue-error injection. This document is the reference for the behaviour at the
ports of both levels. The derivations and the floorplan are in the design plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``core_clk``
     - tile, partition
     - Core clock, 888 ps in functional mode, 10 ns in scan shift.
   * - ``mgmt_clk``
     - tile
     - Register port clock, 4 ns, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - tile
     - Core reset, active low. Asserted asynchronously, released through a
       synchronizer on ``core_clk``.
   * - ``core_rst_n``
     - partition
     - Core reset, active low, synchronous to ``core_clk``. Driven by the tile's
       synchronized core reset.
   * - ``mgmt_rst_n``
     - tile
     - Register port reset, active low. Asserted asynchronously, released through
       a synchronizer on ``mgmt_clk``.

Each reset input at the tile is followed by a two-stage synchronizer and two
further flip-flops on the same clock. Every other register takes its reset from
the last of these flip-flops as a synchronous reset, so every register enters and
leaves reset on a timed clock edge. Counted in rising edges of the domain's clock
after the reset input changes, the internal reset is asserted after the second
edge and released after the fourth. The partitions receive the core reset two
core_clk cycles later than the top's own registers, through the spine register
and their input register.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clock required
   * - ``core_rst_n``
     - 24 core_clk cycles
     - ``core_clk`` and ``mgmt_clk`` running
   * - ``mgmt_rst_n``
     - 4 mgmt_clk cycles
     - ``mgmt_clk`` running

Within the core domain, eight cycles would cover the synchronizer (2), the
retiming flip-flops (2), the spine and partition input registers (2), the clock
gates, which open while their domain is in reset, and one clearing edge. The core
reset is longer because it must also clear the register port's handshake when both
resets start together from an unknown state. The mgmt_clk request register is
cleared three mgmt_clk cycles (12 ns) after ``mgmt_rst_n`` falls, and its cleared
value takes two more core_clk cycles to reach the core side. If the core side left
reset before that, it would serve a request that the master never made. 24 core_clk
cycles (21.3 ns) cover 12 ns, up to 4 ns of phase between the clocks and the
synchronizer, with about 3 ns to spare.

A core reset alone clears every register on ``core_clk``: fabric registers, lane
queues, the partition pipelines, replay pointers, the accumulator pipeline, the
result packer, all credits, the counters, the injection counts and the INJECT
register. The contents of the x banks, the replay buffers and the row accumulator
are not cleared. A matrix that was in progress is lost, so the next stream must
start with the first block of every row and reload the x banks. The register port
front end on ``mgmt_clk`` is not reset. A register access that is in progress when
the core reset is asserted, and that the core side has not yet performed, is held
and performed once the core reset has ended, so a read returns the value after
reset and a write takes effect after reset. If the core side has already performed
it, the access completes as it was made: a read returns the value from before the
reset, and a write is cleared by the reset. The core side performs an access at
most two mgmt_clk cycles and four core_clk cycles after ``csr_req`` rises, once the
previous handshake has ended and outside a core reset. That window runs from the core side's
access until ``csr_ack`` rises, about three mgmt_clk cycles, because the
acknowledge needs two mgmt_clk cycles to cross.

A management reset alone clears the register port front end. ``csr_ack`` falls
within two mgmt_clk cycles. A write that is in progress may or may not have been
performed. After the reset ends, the front end accepts a new request only once the
core side has finished the interrupted handshake. No core_clk state is lost.

While its domain is in reset no port accepts a transfer. ``fab_in_ready`` and
``fab_out_valid`` are 0 from the third rising core_clk edge after ``core_rst_n``
falls, and ``fab_in_ready`` rises within 12 core_clk cycles after ``core_rst_n``
rises. A beat accepted between the fall of ``core_rst_n`` and the fall of
``fab_in_ready`` is discarded by the reset. The tile accepts a beat in the first
cycle that ``fab_in_ready`` is 1 after a reset, and serves a register request
raised in the first mgmt_clk cycle after ``mgmt_rst_n`` has been released.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``fab_in_valid``
     - in
     - 1
     - core_clk
     - A fabric beat is offered.
   * - ``fab_in_ready``
     - out
     - 1
     - core_clk
     - The tile can accept the beat.
   * - ``fab_in_data``
     - in
     - 512
     - core_clk
     - Four lane groups, group k at ``[128k+127:128k]``.
   * - ``fab_out_valid``
     - out
     - 1
     - core_clk
     - A result beat is offered.
   * - ``fab_out_ready``
     - in
     - 1
     - core_clk
     - The mesh stop accepts the result beat.
   * - ``fab_out_data``
     - out
     - 256
     - core_clk
     - Four result slots, slot s at ``[64s+63:64s]``.
   * - ``csr_req``
     - in
     - 1
     - mgmt_clk
     - Register request, four-phase.
   * - ``csr_ack``
     - out
     - 1
     - mgmt_clk
     - Register acknowledge.
   * - ``csr_write``
     - in
     - 1
     - mgmt_clk
     - 1 for a write, 0 for a read.
   * - ``csr_addr``
     - in
     - 6
     - mgmt_clk
     - Register word address.
   * - ``csr_wdata``
     - in
     - 32
     - mgmt_clk
     - Write data.
   * - ``csr_rdata``
     - out
     - 32
     - mgmt_clk
     - Read data, valid while ``csr_ack`` is 1 after a read.
   * - ``scan_en``
     - in
     - 1
     - --
     - Scan shift enable, also the clock gates' test enable.
   * - ``scan_mode``
     - in
     - 1
     - --
     - Test mode. Holds the asynchronous clear of the reset synchronizers off.
   * - ``scan_in``
     - in
     - 9
     - --
     - Chains 0 to 7 on core_clk, chain 8 on mgmt_clk.
   * - ``scan_out``
     - out
     - 9
     - --
     - Chain outputs. Tied low in the RTL, driven once scan is inserted.

Both fabric links follow the usual valid/ready rule. A beat transfers at a rising
core_clk edge where valid and ready are both 1. The sender holds valid and the data
stable until the transfer, and ready may change in any cycle. The tile's ready and
valid outputs come straight from registers.

Fabric input beat
-----------------

A beat is an x-load beat when lane group 0 has the kind ``01``, and a data beat
otherwise. In a data beat, lane group k goes to ``u_lane{k}``. A lane group of kind
``1x``, or of kind ``00`` with a zero mask and a zero row-end flag, is no work and
is dropped by the top.

.. list-table:: Matrix group, kind 00
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - Kind, ``00``
   * - ``[12:2]``
     - Row index
   * - ``[13]``
     - Row end: the last group of the row in this column block
   * - ``[14]``
     - First block of the row
   * - ``[15]``
     - Last block of the row
   * - ``[19:16]``
     - Mask, bit j set when nonzero j is present
   * - ``[20+27j+10:20+27j]``
     - Nonzero j column index within the block (j = 0 to 3)
   * - ``[20+27j+26:20+27j+11]``
     - Nonzero j mantissa, 16-bit two's complement

.. list-table:: x-load beat, lane group 0
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - Kind, ``01``
   * - ``[10:2]``
     - Quad index q. The beat loads columns 4q to 4q+3 of the block.
   * - ``[16+16j+15:16+16j]``
     - Mantissa of column 4q+j (j = 0 to 3)

Lane groups 1 to 3 and the other bits of group 0 are ignored in an x-load beat.
The top computes the four residues and sends one x-load word into all four lane
streams in the same cycle, so every partition holds the same vector block.

Stream rules
------------

The producer keeps to these rules. The tile's behaviour for a stream that breaks
them is undefined, and the reference model rejects such a stream.

1. A row's lane is ``row[1:0]`` for every row of every matrix, so one row index
   always uses one lane, one partition and one accumulator word.
2. Within a column block, every group of a row travels in its lane in order, with
   no group of another row between them. The last group has row end set.
3. A row has at most 128 groups in one block (512 nonzeros).
4. A block starts with its x-load beats, 512 of them for all 2,048 columns or
   fewer for a shorter block, and the block's data beats follow. Every column that
   a nonzero of the block names has been loaded in that block.
5. First block and last block are read from the row-end group. A row appears in
   its first block (first block set) and its last block (last block set), with at
   least one group. A row with no nonzeros in such a block is opened or closed by a
   single group with a zero mask and row end set, whose partial sum is 0. A row
   may be absent from the blocks between. A row that lies in one block has both
   flags set.
6. The magnitude of a row's sum stays below 2^47.
7. A row index is not reused for a new matrix before the last-block result of the
   same index has been returned, unless the two share the lane, which rule 1
   ensures.
8. Lane groups 1 to 3 of a data beat never have kind 01.

Residues
--------

The residue of a signed value v is r(v) = v mod 15, the mathematical modulus, in
the range 0 to 14. Because 16 and 2^16 and 2^48 are all 1 modulo 15, the residue of
a 16-bit mantissa and of a 48-bit sum is the sum of the 4-bit digits of the two's
complement pattern, minus the sign bit, reduced modulo 15. An x bank word holds
the mantissa in ``[15:0]``, its residue in ``[19:16]`` and zeros above.

A partition predicts each row's residue as the sum over its nonzeros of
``r(a) * r(x)`` modulo 15, where a is the matrix mantissa and x the vector entry.
The check at stage K compares the prediction with the residue of the 48-bit row
sum.

Result link
-----------

.. list-table:: Result slot
   :header-rows: 1

   * - Bits
     - Field
   * - ``[47:0]``
     - Row sum, two's complement
   * - ``[58:48]``
     - Row index
   * - ``[59]``
     - Replayed: some block of the row failed its own partition check and was
       replayed. A row reissued only because it followed a failed row keeps 0.
   * - ``[60]``
     - Uncorrectable: reserved, 0 in this release
   * - ``[61]``
     - Accumulator error: the top's check of the final sum failed
   * - ``[62]``
     - Reserved, 0
   * - ``[63]``
     - Slot valid

Every finished row leaves exactly once, in one slot. A beat holds one to four rows
in slots 0 upward, and the slots above the last row have the valid bit 0. The
order of rows on the link is free between lanes. It is free within a lane too: a
single-block row, which does not read the accumulator, can leave ahead of an
earlier last-block row of its lane. The results of one row index leave in stream
order. The status bits are the OR over
the row's blocks. A row whose final check fails still leaves, with the
accumulator-error bit set.

Register port
-------------

The port is a four-phase request/acknowledge handshake on ``mgmt_clk``.

1. The master drives ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises
   ``csr_req``, and holds all four stable until ``csr_ack`` rises.
2. The tile performs the access on ``core_clk`` and raises ``csr_ack``. For a
   read, ``csr_rdata`` is valid while ``csr_ack`` is 1.
3. The master lowers ``csr_req``, and the tile then lowers ``csr_ack``.
4. The master raises the next request only after ``csr_ack`` is 0.

The master keeps every pin, ``csr_req`` included, for 0.5 ns after
``mgmt_rst_n`` falls. From then until ``mgmt_rst_n`` rises it may lower
``csr_req`` and change its other pins at any time. The access in progress is then
performed as it was made, or not at all. The front end takes ``csr_write``,
``csr_addr`` and ``csr_wdata`` on the edge that samples ``csr_req``, and takes
neither a request nor these words on a rising mgmt_clk edge 0.5 ns or more after
``mgmt_rst_n`` falls.

The request crosses to ``core_clk`` through a synchronizer and the acknowledge
crosses back through another. The read data is held on ``core_clk`` while the
acknowledge is high, so it is stable when ``mgmt_clk`` captures it.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ID
     - read
     - ``[31:16]`` 0x5350, ``[15:8]`` revision 0x01, ``[7:0]`` multiplier count
       of the tile (4 times the multipliers of a partition)
   * - 0x01
     - STATUS
     - read
     - ``[3:0]`` injection pending in lane k, ``[4]`` accumulator injection
       pending
   * - 0x02
     - INJECT
     - read, write
     - ``[2:0]`` target (0 to 3: lane, 4: accumulator), ``[11:8]`` attempts.
       A write arms the target. Reads return the last value written. A later
       access sees the write, so STATUS shows the target pending until its
       count is spent.
   * - 0x03
     - COUNTER_CLEAR
     - write
     - A write of any value clears every counter. Reads 0.
   * - 0x04
     - ROWS
     - read
     - Rows returned on the result link
   * - 0x05
     - REPLAYS
     - read
     - Row replays in all partitions
   * - 0x06
     - CONFLICTS
     - read
     - Bank-conflict cycles, summed over the partitions
   * - 0x07
     - ACC_ERRORS
     - read
     - Rows returned with the accumulator-error bit
   * - 0x08
     - UNCORRECTABLE
     - read
     - Rows returned with the uncorrectable bit
   * - 0x09
     - XLOADS
     - read
     - x-load words broadcast to the partitions

Other addresses read 0 and ignore writes, as do writes to read-only registers.
Unused bits read 0. Counters are 32 bits wide and wrap. ROWS, ACC_ERRORS and
UNCORRECTABLE count a result beat at most four core_clk cycles after its
transfer. XLOADS counts an x-load word when it is sent to the partitions, which
can wait for lane credits. A counter clear and a
counted event in the same core_clk cycle leave the counter at 0.

Residue-error injection
-----------------------

A write to INJECT with target k (0 to 3) and N attempts sets lane k's injection
count to N, replacing what was left of an earlier count. While the count is not 0,
each residue check in that partition is forced to fail and the count falls by
one. A failed row is replayed, and the replay is checked again, so N = 1 gives one
replay and a correct result with the replayed bit. In this release a row that
fails again is replayed again, so N = 2 gives two replays of one row, where the
ECO release stops after one (see the uncorrectable-row change).

Target 4 sets the accumulator's count. While it is not 0, each last-block check at
the top compares against a wrong residue, so the row leaves with the
accumulator-error bit, and the count falls by one. Targets 5 to 7 arm nothing. A
write of 0 attempts disarms the target.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``grp_valid``
     - in
     - 1
     - A lane stream word is on ``grp_data``
   * - ``grp_data``
     - in
     - 128
     - Matrix group or x-load word
   * - ``grp_credit``
     - out
     - 1
     - One pulse for each word that leaves the lane queue
   * - ``res_valid``
     - out
     - 1
     - A row result is on ``res_data``
   * - ``res_data``
     - out
     - 67
     - Row result
   * - ``res_credit``
     - in
     - 1
     - One pulse for each result buffer entry that the top frees
   * - ``ctl_inject_valid``
     - in
     - 1
     - Load the injection count
   * - ``ctl_inject_attempts``
     - in
     - 4
     - Injection count to load
   * - ``sts_row_done``
     - out
     - 1
     - One pulse for each row result sent
   * - ``sts_replay``
     - out
     - 1
     - One pulse for each replay started
   * - ``sts_conflict``
     - out
     - 1
     - 1 in each cycle in which a request waits for a bank
   * - ``sts_inject_pending``
     - out
     - 1
     - The injection count is not 0
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - As at the tile
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Eight chains on core_clk

Every partition input goes straight to a register and every output comes straight
from one. The lane queue holds 8 words and the top starts with 8 credits for each
lane. The top's result buffer holds 4 results for each lane and the partition
starts with 4 credits. Both credit counts return to these values at a core reset.

A matrix group arrives on ``grp_data`` as the fabric sent it. An x-load word has
this layout.

.. list-table:: x-load word on ``grp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - Kind, ``01``
   * - ``[10:2]``
     - Quad index q
   * - ``[15:11]``
     - 0
   * - ``[16+20j+15:16+20j]``
     - Mantissa of column 4q+j
   * - ``[16+20j+19:16+20j+16]``
     - Its residue
   * - ``[127:96]``
     - 0

.. list-table:: Row result on ``res_data``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[47:0]``
     - Partial row sum of this block
   * - ``[51:48]``
     - Checked residue of the sum
   * - ``[62:52]``
     - Row index
   * - ``[63]``
     - First block
   * - ``[64]``
     - Last block
   * - ``[65]``
     - Replayed
   * - ``[66]``
     - Uncorrectable, reserved and 0 in this release

Gather, conflicts and x loads
-----------------------------

The x entry of column c lies in bank ``c[2:0] XOR c[5:3]`` at word ``c[10:3]``. Each
cycle, each of the partition's request slots asks for the bank of its oldest
pending nonzero, which lies in the head group or in the next group of the same
row, and each bank grants one slot, the head group's first. A slot that is refused
waits and ``sts_conflict`` is 1 for that cycle. The order in which a row's
products are added is free, and the sum and residue are the same in every order.

An x-load word leaves the lane queue only once every earlier row of that partition
has passed its check, and then writes its four entries, which lie in four
different banks, in one cycle. A gather ahead of the x-load word in the lane's
stream reads the old entry, and one behind it reads the new entry.

Replay
------

Groups are copied into the replay buffer (128 groups) as they leave the lane
queue. On a residue mismatch the partition squashes every later group in its
pipeline, reissues the failed row's groups and every group after it from the
replay buffer up to its write pointer, and then resumes from the lane queue. The
queue holds while the next copy would overwrite the first group of the oldest
unchecked row. Rows after a replayed row keep their order, and each row's result
is sent once, after its passing check.

Row accumulator
---------------

The row accumulator holds a 48-bit sum, a residue and the status bits of each
of the 2,048 row indices, in eight banks (bank ``row[2:0]``, word ``row[10:3]``).
For each partition result, the top writes the word for a first-block result,
reads, adds and writes it back for a later one, and for a last-block result checks
the residue of the final sum and places the row in the result queue. A result with
both flags set leaves without a read. The accumulator serves up to two updates a
cycle on different banks. An update whose row already has one in flight is held
until the earlier one has been written, so a row's updates take effect in the
order of their blocks, and with rule 1 also in the order of matrices.

When the result link stalls, the result queue fills, the accumulator holds
last-block updates, the partitions' result buffers fill, their credits stop, the
partitions stall, the lane queues fill and ``fab_in_ready`` falls. No result is
lost or reordered within a row.

Performance
-----------

Without bank conflicts, replays or back-pressure, and with a result credit free
when the row's first group reaches the queue head, a row's result leaves the
partition (``res_valid`` at its output) at most 12 core_clk cycles after its
row-end group is presented on ``grp_valid`` and ``grp_data``. The partition
reserves the result credit when a row starts, so the pipeline never stalls behind
its result register. At the tile, under the same conditions and with
``fab_out_ready`` held at 1, a single-block row's result beat is offered at most 19
cycles after its row-end beat is accepted, and a last-block row's, which reads and
adds its accumulator word, at most 21 cycles after. Over whole column blocks
including their x loads, with all 2,048 rows in each block, on rows of 16 to 32
nonzeros in distinct columns spread uniformly over the block and grouped as
drawn, without regard to banks, the tile sustains at least 0.5 nonzeros per cycle
for each multiplier. Figures that rest on
the SRAM views are estimates, because those views have a typical corner only.

Scan
----

Scan is inserted in the flow. Each partition has eight chains on ``core_clk``
(``scan_in[k]`` to ``scan_out[k]``). At the tile, chain k (0 to 7) passes through
the top's own core_clk registers and then through chain k of ``u_lane0`` to
``u_lane3`` in turn, and chain 8 holds the mgmt_clk registers. No chain mixes
clocks, and none ends on the first stage of a synchronizer. In shift mode
``scan_en`` and ``scan_mode`` are 1. Chains invert data where the scan flip-flop
has only an inverting output, so a shift test compares against the chain's
recorded polarity.

Uncorrectable-row change
------------------------

The partition's ECO release changes what happens to a row that fails its residue
check twice. The frozen release, as described in the sections above, replays such
a row again and again until a check passes. With the uncorrectable-row change, a
row whose check fails a second time is not replayed again. It is sent once, with
the uncorrectable bit set, and the rows behind it go on as if it had passed. A
lasting fault, which held the frozen release in replay indefinitely, therefore
costs one replay for each row that it touches. The change lies in the partition
alone. The tile's RTL, its register map and the ID
register are the same in both releases, because bit 66 of the partition result
was carried to bit 60 of the result slot, and counted, from the freeze.

Checks are counted for each row in each column block, in the row's own partition.
A row that fails once in block 0 and once in block 1 is replayed once in each
block and is not uncorrectable. A core reset clears the count together with the
rest of the pipeline.

.. list-table:: Outcome of a row's checks in one block
   :header-rows: 1

   * - Checks
     - Replays
     - Partition result
     - Counted at the tile
   * - pass
     - 0
     - Exact sum, ``[65]`` = 0, ``[66]`` = 0
     - ROWS
   * - fail, pass
     - 1
     - Exact sum, ``[65]`` = 1, ``[66]`` = 0
     - ROWS, REPLAYS
   * - fail, fail
     - 1
     - Sum as computed by the replay, ``[65]`` = 1, ``[66]`` = 1
     - ROWS, REPLAYS, UNCORRECTABLE

For an uncorrectable row, ``res_data[47:0]`` is the sum that the replay computed
and ``res_data[51:48]`` is the residue that the replay predicted, which differ in
residue when the fault was real. The result is sent one cycle after the second
check, as a passing row's would be, and it uses the result credit that the row
reserved. ``sts_replay`` pulses once for the one replay and ``sts_row_done`` once
for the result.

Rows behind the uncorrectable row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first failure squashes and reissues the row and every later group, as in the
frozen release. The second failure squashes nothing. The replay that is running
goes on up to the write pointer, and issue then resumes from the lane queue, so
the groups behind the row are gathered, summed and checked once more as usual.
The row's slots in the replay buffer are freed as for a passing row, that is, the
first-group pointer moves to the slot after its last group, and the lane queue's
hold is released on the same terms.

The results of one partition leave in stream order, the uncorrectable row's
before those of the rows behind it. A row behind it starts its own count at 0. If
its check fails, it is replayed from its own first group, counted in REPLAYS, and
it leaves with replayed = 1 once it passes, or with uncorrectable = 1 if it fails
again. A row that was reissued only because it followed a failed row keeps
replayed = 0.

Blocks and the result slot
~~~~~~~~~~~~~~~~~~~~~~~~~~

A row's blocks combine at the top as in the frozen release. The accumulator word
holds the replayed and uncorrectable bits as the OR over the blocks received so
far, and the result slot gives the OR over all of the row's blocks. The sum of an
uncorrectable block is added like any other, and the row leaves exactly once,
with its last block. For a row with one uncorrectable block the slot has
``[59]`` = 1 and ``[60]`` = 1, whichever block it was.

The top's last-block check runs on every row. It compares the residue of the
final sum with the sum of the blocks' predicted residues, so a row whose
partition sum is actually wrong normally leaves with ``[61]`` = 1 as well. The two
errors can cancel only when several blocks of the row are wrong. A forced
failure leaves the sum exact, so an injected uncorrectable row has ``[61]`` = 0.

.. list-table:: Counters with the uncorrectable-row change
   :header-rows: 1

   * - Register
     - Counts
   * - UNCORRECTABLE
     - Result slots with ``[60]`` = 1 when their beat transfers, once for each row
       however many of its blocks were uncorrectable
   * - REPLAYS
     - Replays started, one for each uncorrectable block
   * - ROWS
     - Every row, uncorrectable rows included
   * - ACC_ERRORS
     - Unchanged, rows with ``[61]`` = 1

Injection
~~~~~~~~~

Injection works as in the frozen release, and every check in the partition while
the count is not 0 fails and lowers the count by one, including the second check
of a row. The count therefore covers rows in pairs of checks.

.. list-table:: INJECT attempts N on one lane, with rows waiting in it
   :header-rows: 1

   * - N
     - Frozen release
     - With the uncorrectable-row change
   * - 1
     - The first row checked is replayed once and leaves with replayed = 1.
     - The same.
   * - 2
     - The first row is replayed twice and leaves with replayed = 1.
     - The first row is replayed once and leaves with replayed = 1 and
       uncorrectable = 1.
   * - 3
     - The first row is replayed three times.
     - The first row is uncorrectable, the second is replayed once and leaves
       with replayed = 1.
   * - N
     - The first row is replayed N times.
     - The first N div 2 rows are uncorrectable, and for an odd N the next row
       is replayed once. REPLAYS rises by N - N div 2.

Every row leaves with its exact sum in this table, because a forced failure does
not change the arithmetic.
