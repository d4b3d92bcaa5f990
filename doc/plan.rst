Design plan
===========

Akutan-SpMV is the sparse matrix-vector tile of a scientific simulation
accelerator, in the ASAP7 kit at 1.125 GHz. A chip carries 16 tiles. Matrix values
and vector entries are 16-bit two's complement mantissas under a shared block
scale, so every product and sum is an exact integer, and a mod-15 residue of each
operand predicts the residue of each row sum. A mismatch shows an arithmetic or
storage fault and causes the row to be computed again from a replay buffer.

The tile works on one column block of 2,048 columns at a time. Four instances of
one hardened lane partition (``spmv_lane``) gather vector entries, multiply and sum
one row at a time. The top (``spmv_tile``) deals the fabric's lane groups to the
partitions, loads the vector block into every partition, accumulates partial rows
across column blocks and returns finished rows. The port behaviour is specified in
the interface specification, which is part of this plan.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - partition
     - ``spmv_lane``
     - ``u_lane0`` to ``u_lane3``
     - 8 fakeram7_256x32 x banks (``u_xbank0`` to ``u_xbank7``), 2 fakeregfile_128x64
       replay buffers (``u_replay0``, ``u_replay1``)
   * - top
     - ``spmv_tile``
     - 1
     - 8 fakeram_256x64 accumulator banks (``u_acc_bank0`` to ``u_acc_bank7``)

That gives 4 x 10 + 8 = 48 macros. Every memory, clock gate and synchronizer sits
behind a wrapper module in ``rtl/common``. The fakeram and fakeregfile views have a
typical timing corner only (clock to output 218 ps, setup 50 ps), so their cells
carry a 10% derate at every corner, and figures that rest on them are estimates.
Their pins lie on M4 along the macro's left edge, so each macro is placed R0 or MY
with its pin edge towards the logic. The shipped fakeregfile model has the wrong
ports, so ``sim/fakeregfile_128x64.v`` is the project's own model, and the two
fakeram models in ``sim`` replace a write where the shipped ones OR it.

Partition pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - Boundary input registers, then the 8-word lane queue, whose credits return
       to the top
   * - Q
     - Queue head and the next group of the same row, residues of the four matrix
       mantissas
   * - A
     - Bank grant among the four request slots and address steering to the bank
       pins, with the wire to the farthest bank
   * - R
     - SRAM read, 8:1 read select for each slot, register
   * - M1, M2
     - 16 x 16 signed multiply in two stages, product residues on the side path
   * - S
     - Four-input adder tree
   * - C
     - 48-bit row accumulator and predicted row residue
   * - K
     - Residue of the sum and compare
   * - O
     - Result register at the boundary

From a row-end group at the partition's pins to its result at the pins, the
stages give 10 cycles, against the limit of 12: the input register loads the queue
head in the first cycle, and Q to O take one cycle each, with the SRAM's own input
register closing stage A.
Request slot k feeds multiplier k. Each slot asks for the bank of its oldest
pending nonzero, which lies in the head group or the next group of the same row,
and each bank grants one slot, the head group's first. Running one group ahead
raises the rate on rows of 16 to 32 random columns from 0.59 to 0.74 nonzeros per
multiplier a cycle over data beats, and from 0.54 to 0.66 over whole blocks with
the 512-cycle x load, by Monte Carlo. The bank map ``column[2:0] XOR column[5:3]``
keeps four consecutive columns on four banks, so an x-load word writes four banks
at once, and spreads stencil columns that are 8 or 16 apart. Columns 256 apart
share a bank.

A row's products enter the sum in the cycle they arrive, in any order, because the
sum is exact. The predicted residue accumulates beside the sum, and K compares it
with the residue of the 48-bit sum. On a mismatch the partition squashes every
later group, reissues from the failed row's first group out of the replay buffer up
to its write pointer, and then resumes from the lane queue. The queue holds
whenever the next write into the replay buffer would reach the first group of the
oldest unchecked row, so a row of 128 groups can still be replayed. An x-load word
waits at the queue head until every earlier row has passed its check, so it never
lies inside a replay, and it is not written into the replay buffer.

Sizing
~~~~~~

The multiplier count was set from the first synthesis. With four multipliers the
partition maps to 16,331 cells (15,403 logic cells without buffers and ties, 2,674
flip-flops, 26 clock gates and 10 macros) for the slow corner. With three, the
same quick mapping gives 12,646 cells against 14,674 with four, so four is the
value nearest the plan's 24,000 and is kept. The count stays about a third under
the plan's estimate, and nothing is added to reach it. The top's count is given with its first synthesis below.

Replay and ordering rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The rules below were settled while writing the protocol models, which check them
(see the protocol models section).

* The replay buffer's pointers carry a wrap bit (8 bits for 128 slots). The lane
  queue holds when the buffer's occupancy, from the first group of the oldest
  unchecked row to the write pointer, reaches exactly 128. A hold at 127 would
  deadlock a row of 128 groups.
* Each group carries its replay-buffer pointer down to K. A passing row moves the
  first-group pointer to its own last pointer plus one.
* The hold, the x-load condition and the replay start use the first-group pointer
  as it stands at the start of the cycle, with no bypass from K.
* A mismatch is registered. In the next cycle stages A to K are squashed, the queue
  does not pop, the row sum at C is cleared, and the replay pointer takes the
  first-group pointer.
* The replay reads one slot a cycle up to the write pointer, and the queue issues
  nothing meanwhile. Reissued groups are arbitrated for banks and gather x again.
  A mismatch during a replay restarts it.
* An x-load word leaves the queue only at occupancy 0 and writes its banks at stage
  A. The group behind it reaches R two cycles later at the earliest, so it reads
  the new entries.
* A bank conflict holds Q and A only. R to K never stall.
* A row reserves its result credit when its first group leaves the queue, and
  reissued groups reserve nothing, so the check never waits for a credit.
* The replayed bit is set only on a row whose own check failed. Rows that are
  reissued only because they followed a failed row keep it at 0.
* The tile has no notion of a matrix. A row's use of its accumulator word runs from
  its first-block result to its last-block result. A first-block update writes the
  word without reading it, a middle one reads, adds and writes back, and a
  last-block one reads, adds, is checked and leaves without a write-back. A
  single-block result leaves without touching the word.
* An update is in flight from its read until its write, or until a last-block
  update enters the packer. A held update waits at the head of its lane's result
  buffer. With lane = row[1:0] and bank = row[2:0], two lanes never share a bank,
  and all of a row's updates come from one lane.
* A last-block update is taken only when a packer slot is free. First-block and
  middle updates never wait for the link.

Row accumulator and result link
-------------------------------

Each partition's row results cross the spine to a result buffer of four entries
for each lane. The accumulator takes up to two of them a cycle on distinct banks
(bank ``row[2:0]``) and holds one whose row already has an update in flight, so a
row's updates take effect in block order. Because the lane of every row is
``row[1:0]``, one lane's order also keeps the matrices of a reused row index
apart. The top checks the residue of each final sum, and a mismatch sets the
accumulator-error bit of the row's result slot without holding the row back. Up to
four finished rows share one 256-bit result beat.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Use
   * - core_clk
     - ``core_clk``
     - 888 ps (1.126 GHz)
     - 10 ns
     - datapath, partitions, register file
   * - mgmt_clk
     - ``mgmt_clk``
     - 4 ns (250 MHz)
     - 10 ns
     - register port front end

The two clocks are asynchronous. Paths between them are bounded with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, never by clock
groups. The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 by case analysis, and each chain holds registers of one clock.
``core_rst_n`` and ``mgmt_rst_n`` are asserted asynchronously and released through
a synchronizer in their own domain, followed by two plain flip-flops that drive
every synchronous reset, so every register enters and leaves reset on a timed
edge. The ASAP7 scan flip-flops have no asynchronous reset, so no register but the
synchronizers' first two stages has one. The register port front end also reads
the management synchronizer's second stage, which is cleared as ``mgmt_rst_n``
falls, so that it stops taking requests two edges before its reset is asserted. Clock gates are ICG cells behind
``spmv_icg``, with the test enable on ``scan_en``, and the wrapper opens the gate
while its domain is in reset so that every synchronous reset acts. Registers
that face a fabric port (the dealer's boundary registers and the packer's slot
registers) take the free clock with a load enable instead, because the port
budgets count from the mean clock arrival and a gated branch arrives later.

Clock trees
-----------

Both levels build their trees with clock wires estimated on M5, where the long
branches run, in leaf clusters of at most 16 registers within 25 um. The tree
builder would put macros on a tree of their own, balanced apart from the
registers, so their clock pins are taken off the clock before the build and
joined to the register tree afterwards. In the partition each SRAM takes a copy
of the leaf buffer nearest its clock pin.

At the tile every clock gate, every subtree whose registers are mostly spine
registers, and then every leaf buffer whose registers miss the mean arrival of
all core_clk registers by more than 20 ps is fed again from the tree net that
brings its registers to that mean at both corners. The tree builder balances a
gate as a sink of its own, and its branches into the channels arrive late, so
without this step the gated registers and the spine registers stand 10 to 70 ps
off the others at SS. The accumulator banks take a copy of their nearest leaf
buffer, as the partition's SRAMs do. Each partition's clock pin is driven
through two BUFx12f of its own, fed from the tree net at which the partition's
mean port-register latency from its views (300.1 ps at SS, 178.1 ps at FF)
brings its port registers to the arrival of its spine registers, at both
corners. The first buffer stands beside that net's driver, because the wire to
a partition runs up to 150 um and, hung on the tree net, three such wires moved
every register 56 ps later at SS. The second stands just outside the partition
beside its clock pin, so that the pin sees the slew that the partition's views
are written with (28 ps at SS, 16 ps at FF). Halfway along the wire it gave 43
to 71 ps, and the views' arcs were off by up to 26 ps.

Three rules keep the routed tree close to the one that was balanced. The tree
builder cuts its wires with a buffer every 40 um, and a branch that is still
longer than 60 um from its driver to the centre of its loads, as the level-4
branches from the band up the spine channels were (up to 130 um), gets
repeaters after the build. Such a branch is mostly wire, whose delay does not
scale between corners as the buffers' does, and it brought the spine registers
25 ps late at FF only. A register moved to a nearer leaf goes only to a leaf
with fewer than 24 registers, since one leaf with 62 registers gave 100 ps of
clock-pin slew at TT. Hold repair at the tile may use the kit's delay cells
(HB1xp67 to HB4xp67), which the platform's list of unused cells otherwise bars.

At the tile, before the tree is balanced, a tree net that feeds buffers and
gives them more than 70 ps of slew at SS is cut among copies of its driver,
about eight buffers each, so that no leaf buffer's input is slow: the builder's
repair of long clock nets had left one BUFx24 feeding 30 leaf buffers at 137 to
198 ps, and their registers came 44 to 48 ps late at FF only. The same bound
holds while the leaves are balanced: a leaf is not fed again from a net whose
loads would then see more than 70 ps, unless they already did. Without it one
BUFx24 net took 23 more leaves, read 169 ps at its loads on the placement's
wires and 312 ps once routed, and those leaves came 60 ps later than balanced.
On ``tile_r7`` the 562 clock buffer inputs within 70 ps on the placement's
wires read -17 to +37 ps off that once routed.
The leaves that
clock the registers capturing fabric inputs aim 15 ps before the mean arrival,
since those inputs' minimum delay counts from the mean and a register at or
after it needs delay cells for its hold time and the hold uncertainty. Once the
partitions are joined, a leaf whose registers see more than 52 ps of slew at SS
is cut into groups of 16, and a port register more than 30 ps off the mean moves
to an ungated leaf within 40 um (then 60 um) that is 22 ps off it at most, or,
when early, behind a BUFx6f of its own. The slow leaves are then cut again,
since a leaf that took registers from 60 um away can reach 83 ps. Each leaf cut
hangs one more buffer on its feed, so a tree net over 70 ps is cut again after
each round of leaf cuts, before and after the port registers move. These bounds
leave room below the specification's 60 ps and 44.4 ps for routing.

``flow/lib/tile_clock_report.tcl`` reads the port-register skew, the slew at the
registers' clock pins and at the leaf buffers' inputs, and the buffers of the
builder's own repair left in the tree, at SS and FF, after the clock stage on
placement parasitics and on the final base run on its extraction.

Closure ECO at the tile
~~~~~~~~~~~~~~~~~~~~~~~

The clock stage bounds the clock-pin slew and the port-register skew on the
placement's wires (section Clock trees). The last misses of the routed tile, the
clock's among them, are repaired on its routed database by ``make tile-eco``,
each round timed on the extraction of the database it starts from, made in a
session of its own:

- Timing round (``flow/spmv_tile/eco.tcl``). A leaf whose port registers are
  more than 36 ps late at both corners once routed is first fed again from a
  tree net of buffers alone, driven within 40 um of the leaf buffer (60 um
  where none served), whose extracted arrival brings them within 28 ps of the
  mean and whose loads read 80 ps of slew at most. The packer's slot
  registers stood 42 to 60 ps late on leaves fed from one slow net of the
  dealer branch, with no leaf near enough to move them to. Then a leaf whose
  registers see more than 56 ps of clock-pin slew at SS is cut into groups of 12 near
  registers, each group beyond the first driven by a copy of the leaf buffer
  fed from the buffer's own input net. The clock stage cuts its slow leaves
  before it moves port registers, and a leaf that took registers from 40 to
  60 um away can end up 60 um long. Then each port register more than 36 ps
  off the mean clock arrival of all core_clk registers once routed moves to an
  ungated leaf within 40 um (60 um for those that found none) whose registers
  are no more than 28 ps off it at both corners, and one still early at both
  corners is clocked through a BUFx6f of its own. Each partition's scan inputs
  and outputs then get a BUFx4f of the tile's 1 um below the pin, as the
  partition's constraints assume a BUFx4 driving each input and 2 fF on each
  output. The partition's scan-out buffer stands at its chain's last flop, so
  without them the shift links reached the next partition's scan-in buffers
  with up to 554 ps of slew at SS in flat timing, which the views do not show.
  Then come slew repair with
  ``scan_mode`` freed from case analysis (the flow's constraints hold it at 0,
  so no repair sees its port net otherwise), setup repair with a 4 ps margin
  and hold repair with a 6 ps margin. The partitions' views carry their own
  OCV, so hold repair reads them as the constraints give them. The kit's delay
  cells are free for hold repair alone, and every round bars the platform's
  unused cells after loading its database, which the flow's own stages do for
  themselves.
- Last round (``flow/spmv_tile/eco_touch.tcl``), run six times. On the routed
  database and its extraction: a spine wire over 305 ps of slew at SS gets its
  driver's lower-threshold twin. The timing round's new feeds, leaf cuts and
  moves were placed before their wires existed, so the clock steps of the timing
  round run again, a leaf being fed again when its port registers are late at
  both corners and more than 36 ps late at one. Then come slew repair, since
  the timing round's new nets had no extracted wires when it repaired slew (a
  shift-link buffer read 330 ps at its input once routed), and setup and hold
  repair to 3 ps under the same hold rules. Each of these repairs is timed
  without wires on the nets that it makes, and on ``tile_r8`` setup read 20
  to 70 ps worse once they were routed, so the third to sixth passes only
  cut slow leaves, size cells for setup without new buffers and repair hold.
  The fourth to sixth first give the spine repeaters on failing setup paths
  their lower-threshold twin and size with 20 ps of margin. The fifth and sixth also
  gives each register clock pin that sees more than 56 ps a BUFx6f of its own
  beside it, for the leaves under a clock gate with one or two registers that
  no cut can mend (74.4 ps at SS on ``tile_r8``). Moving such a leaf's driver
  to its loads instead stopped the incremental global route with congestion
  (GRT-0116). These two passes also repair
  hold with 6 ps of margin, since the partitions' views read hold at their
  inputs up to 14 ps better at FF than flat timing does (section Open items
  of the integration notes). A database that misses nothing
  (setup, hold, spine slew, 56 ps of clock-pin slew at SS and 36 ps of
  port-register skew) passes through unchanged.
- Threshold swap (``flow/spmv_tile/eco_swap.tcl``), last. The cells of the
  setup paths that the last round leaves failing take their lower-threshold
  twin in place. The twin has the same footprint and pins, so the routed wires
  and their extraction stay valid and the swap is timed exactly, where a
  further sizing pass routed again could lose what it gained (-1.5 ps became
  -7.2 ps on ``tile_r9``).

In each round only new and resized cells are legalized, every unchanged cell
locked, and only the nets whose pins changed or moved, the nets of the cells
within 0.3 um beside a new or resized cell (whose pin access the new cell may
take), and the nets of any pin that an earlier attempt's router found no
access point for (DRT-1231, after which the round runs again, at most three
times) lose their wires and are routed again. The variant ``closure`` then goes
through the flow's fill, final report and GDS steps, and is the tile that
sign-off reads.

Register port
-------------

The register port runs a four-phase request/acknowledge handshake on
``mgmt_clk``. The request crosses to ``core_clk`` through a two-stage synchronizer,
the register file answers there and holds its read data while its acknowledge is
high, and the acknowledge crosses back through another synchronizer. The read
data is therefore a qualified crossing, captured on ``mgmt_clk`` only after the
synchronized acknowledge has risen. A full access takes about 3 mgmt_clk cycles
and 4 core_clk cycles each way.

Floorplan
---------

The tile is square, 276.912 um a side. From west to east it holds ``u_lane0``
(R0, ports on its east edge), the west spine, ``u_lane1`` (MY, ports on its west
edge), a gap of a few microns, ``u_lane2`` (R0), the east spine and ``u_lane3``
(MY). Below the partitions a band of about 62 um holds the fabric registers along
the south edge, the dealer and x-load logic at the foot of each spine, the eight
accumulator banks as four facing pairs, the result packer and the register file.
Lane group k's input pins lie on the south edge below ``u_lane{k}``, and the result
pins below the gap. The partitions route M1 to M6, and the top routes M7 over
them.

Each spine register is fixed beside its partition pin, in the pin order. Its
long wire to the band runs through a BUFx6f repeater fixed at the channel's foot,
and a register that takes a partition output drives that wire through a BUFx6f
beside it, so that its own output net stays short for the scan link and for hold
repair. The foot repeaters fill each partition's half of the channel row by row
from the foot, in the same bit order. The wires between the foot repeaters and the
registers are closed to repair, so that no repair or hold buffer ends up driving
a whole spine wire.

A partition is a rectangle at 53% starting utilization, counted as cell and
macro area over core area at the floorplan. The flow derives its size from the
synthesized area: the macro columns (four x banks and the replay pair on the
macro grid, with halos) fix the height at 211.68 um, and the width follows from
the utilization. With the first synthesis that gives 54.864 x 211.680 um, narrower
than the first estimate of 61 x 210 um because the netlist is smaller. Its port edge is
the long east edge and holds the group and result bundles. Clock, reset, scan,
control and status pins sit on the short south edge, which faces the band. The
eight x banks stand in two columns of four against the west edge, mirrored so that
every pin edge faces a routing channel or the logic, and the replay pair stands at
the north end. The logic fills the strip between the banks and the port edge, with
the grant logic at mid-height, so that the farthest bank is about 100 um away.

Pin orders
~~~~~~~~~~

The partition's port edge holds, from south to north, ``res_credit``,
``res_valid``, ``res_data[0]`` to ``res_data[66]``, ``grp_credit``, ``grp_valid`` and
``grp_data[0]`` to ``grp_data[127]``, centred on the edge's mid-height. The list is
kept in ``flow/spmv_lane/pin_order.tcl``, which drives both the partition's pin
placement and the top's spine-register placement, because the spine's registers
and repeaters are laid out in the same order. The R0 and MY copies see the same
order from south to north.

Main sizes and margins
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Partition macro area
     - 8 x 8.36 x 42 um + 2 x 8.36 x 33.6 um
     - 3,371 um2
   * - Partition height
     - four x banks (4 x 42 um) and the replay pair (33.6 um), on the macro grid
       with halos
     - 211.68 um
   * - Partition width
     - (2,196 um2 of cells, 195 um2 of scan growth, 69 um2 of taps and 3,371 um2
       of macros) / 0.53, over the height
     - 54.864 um
   * - Tile row of partitions
     - 4 x 54.864 um of partitions, 2 x 11.928 um of spine, a 4.008 um gap and
       2 um side margins
     - 251.256 um
   * - Tile height
     - 1.08 um core margin, 62 um band, 211.68 um partition, 2 um top margin
     - 276.76 um
   * - Tile side
     - the longer of the two, on the 0.432 um step; the extra width widens the
       west and east margins and the band
     - 276.912 um square
   * - Spine wires at its foot
     - 2 x (130 group + 69 result) wires
     - 398
   * - Vertical tracks left for signals in a 11.928 um spine
     - M3, M5 and M7 tracks less straps, the global-route adjustment and clock
       branches (table below)
     - 539
   * - Timing budget in a core cycle
     - 888 ps less 27 ps setup uncertainty, with 5% OCV on cells and nets
     - 861 ps
   * - Partition latency
     - input register and stages Q to O
     - 10 cycles (limit 12)
   * - SRAM power in the tile
     - 32 x 1.0 + 8 x 1.4 + 8 x 1.8 mW
     - 57.6 mW
   * - Static IR budget
     - 3% of 0.63 V at SS, shared 1% in the partition and 2% at the top, because
       their drops add
     - 6.3 mV and 12.6 mV

The spine's track budget at its foot, counted with the grid and the clock, is
below. Each spine wire crosses the foot once, on its way from the foot repeater
or to it, so the count at the foot is the count for the whole channel.

.. list-table::
   :header-rows: 1

   * - Item
     - Vertical tracks at the foot of a 11.928 um spine
   * - M3, M5 and M7 tracks
     - 331 + 248 + 186 = 765
   * - M5 straps (two VDD and VSS pairs of 0.12 um at 5.4 um pitch)
     - less 16
   * - M7 straps (one VDD and VSS pair of 0.544 um)
     - less 20
   * - Global-route adjustment of 25%
     - less 182
   * - Clock branches up the channel (up to four, at double spacing on M5 or M7)
     - less 8
   * - Left for signals
     - 539
   * - Spine wires, two partitions of 130 group and 69 result wires
     - 398 (74%)

Other logic is kept out of the spine channels by a soft placement blockage, so
that the channels hold only the spine registers, their foot repeaters, the
output drivers and the clock leaves, and the scan segments visit each channel's
spine registers in one run from end to end.

Layout check
~~~~~~~~~~~~

The final tile layout is held to this floorplan by the own check
``own-floorplan-tile`` in ``flow/signoff.mk``, which ``make own-checks`` runs.
``scripts/tile_floorplan_report.tcl`` reads the facts from ``6_final.odb``, and
``scripts/check_tile_floorplan.py`` judges them against the flow's setup, pin
order and configuration files and the limits. It fails where a channel between
partitions is wider than the specification's 12 um, a partition is out of place
or orientation, a port edge faces the die edge or the narrow gap instead of a
spine, a fabric or side pin leaves its edge, layer or order, a signal wire runs
outside M2 to M7 (M1 is reached only through pin-access vias and patches), or
the partition abstract uses a layer above M6. The die must be square, and its
area rounded up to a whole square micron must equal the outline at freeze
(76,681 um2, and 11,614 um2 for the partition).

Power
-----

The partition has M1 rails with M2 followpins, M5 vertical and M6 horizontal
straps, and its supply pins on M6. The top has M5 and M6 straps in the band and
the channels, M7 straps that join the partitions' M6 pins (over each partition in
VDD and VSS pairs at 10.8 um pitch), and an M8 and M9 mesh of 1.5 um straps at
5 um pitch fed at the chip's bumps. Each rail's bumps stand on a 50 um square
array, the two arrays offset by 25 um, with 16 um pads, and three mesh straps of
each layer lie under every pad. The bumps are given to signoff as source points
on the M9 straps under each pad. The drop limit of 3% per rail is shared as 1% for
the partition and 2% for the top.

Test
----

Full scan is inserted in the flow: eight chains in each partition, and at the tile
eight core_clk chains that run through the four partitions and then the top's own
registers, plus one mgmt_clk chain. The partitions' scan inputs therefore stay as
the RTL connects them, and only the tile's scan ports change. Scan ports stand in the RTL, with outputs tied
low until the flow stitches the chains. No chain ends on a synchronizer's first
stage.

The tile's own segments are 609 or 610 flip-flops long and the mgmt_clk chain 53,
so a core chain holds about 1,946 flip-flops with the partitions' 334 or 335 each.

The chains are stitched by location after global placement, along a serpentine
over bands of eight rows, and cut into runs of equal length. At the tile, once
the clock tree is built, each chain keeps its flip-flops, its first and last
flip-flop and its ports, and is threaded again (``scan_relink_by_leaf`` in
``flow/lib/scan.tcl``): the flip-flops of one clock leaf follow each other, and
each leaf takes the mean place of its flip-flops in the chain, so the chain keeps
its course through the spine channels. A shift path then crosses between leaves
about once for each leaf, where hold repair would otherwise pad every path that
crosses between two leaves apart in arrival. The partition's chains stay as
stitched by location.
The reset synchronizers' first two stages keep their asynchronous clear and are
not scanned, and ``scan_mode`` holds that clear off in test.

RTL freeze
----------

The RTL of both levels was frozen at commit ``0c6a29e``. A later change to it needs
a reason from a report, a review finding or a failing test, written in its commit.
Coverage of lines and branches joins CI from the freeze on.

Two items are left in the frozen RTL as they are. The partitions' ``sts_row_done``
outputs are not read at the top, because the tile counts rows from its result
slots (ROWS), and they stay on the partition as part of its status interface and
its own bench; the flat timing script notes them as open nets. ``csr_ack`` is the
acknowledge register gated by the register port's reset, one AND gate after the
register, so that the acknowledge falls with the reset, one edge ahead of its
register, and the port shows no acknowledge while its logic is in reset. The
handshake is asynchronous, so the master takes ``csr_ack`` through its own
synchronizer, and the path is met against the 2 ns budget.

Uncorrectable-row change
------------------------

After both levels signed off, the specification changed: a row that fails its
residue check twice is no longer replayed, but sent once with the uncorrectable
bit of its result, which the frozen RTL reserved. The change is made as an ECO on
the signed-off partition database, with outline, pins and limits kept, so it
holds in all four placements. The frozen release keeps replaying, and its RTL and
scripts stay as they are, so that make still rebuilds the signed-off database.
The port behaviour of both releases is given in the interface specification
(section Uncorrectable-row change).

Replay rules with the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of the frozen release hold, with these changes:

* The check keeps one failed flag for the oldest unchecked row. It is set by a
  mismatch and cleared when the row is sent.
* A mismatch with the flag clear is registered and squashes as before. A
  mismatch with the flag set squashes nothing. The row is sent with replayed = 1
  and uncorrectable = 1, takes its reserved credit, and moves the first-group
  pointer past its last group, exactly as a passing row does.
* The replay started by the row's first failure runs on to the write pointer.
  The rows behind it are checked in order, each starting with the flag clear,
  and a failure among them restarts the replay from that row's first group.
* Because only the row at the head of the replay window can fail twice, the
  window's bound of 128 groups, the queue hold and the x-load condition are
  unchanged.

Implementation
~~~~~~~~~~~~~~

The frozen partition already registers its uncorrectable bit from the check's
fail term, but sends only rows that passed, so the bit is 0 in every result sent.
The top carries
partition bit 66 through the spine register, the result buffer, bit 53 of the
accumulator word and the result queue to slot bit 60, ORs it over a row's blocks
and counts it in UNCORRECTABLE. The tile therefore needs no change, and its
blackbox view of the partition keeps every result bit.

In the partition the change is two terms in ``spmv_lane_check``. A row is sent
when its check passes or its flag is set, and the squash register loads the fail
term only while the flag is clear. No register is added or removed. The RTL change
is the patch ``eco/spmv_lane_uncorrectable.patch``, which ``make eco-rtl``
applies to a copy of ``rtl`` in ``build/eco/rtl``, and
``designs/spmv_lane_eco.json`` is the partition's design file with the patched
copy in place of the frozen check.

An equivalence run between the frozen and the patched RTL leaves exactly two nets
unproven, the send term and the squash register's input. The registers whose next
state changes are therefore these 17:

.. list-table:: Registers changed by the uncorrectable-row change
   :header-rows: 1

   * - Register
     - Bits
     - Change
   * - ``u_check.squash``
     - 1
     - Loads a failure only while the flag is clear
   * - ``u_check.row_failed``
     - 1
     - Cleared by the second failure, which sends the row
   * - ``u_check.res_valid``
     - 1
     - Send term
   * - ``u_check.credits``, ``u_check.reserved``
     - 3 + 3
     - Send term in the credit counts
   * - ``u_replay.row_base``
     - 8
     - Send term as load enable of the first-group pointer

Trial synthesis
~~~~~~~~~~~~~~~

The patched RTL was synthesized with the partition's own flow settings
(``make lane-synth LANE_RTL=build/eco/rtl``), and the frozen RTL again with the
same tools, which gives a netlist equal to the signed-off one.

.. list-table:: Trial synthesis, slow corner
   :header-rows: 1

   * - Figure
     - Frozen
     - Patched
   * - Cells
     - 16,331
     - 16,369
   * - Logic cells without buffers and ties
     - 15,403
     - 15,418
   * - Flip-flops
     - 2,674
     - 2,674
   * - Clock gates, macros
     - 26, 10
     - 26, 10
   * - Cell area
     - 2,195.9 um2
     - 2,182.5 um2

The mapper restructures the whole netlist on any change, and 981 of the 2,674
flip-flops have a different input cone in the patched netlist, most of them in
the multipliers. The resynthesized netlist is therefore no basis for the ECO,
and the change is made on the frozen netlist instead. There the mapper folded
the send term into the counters, so it has several copies (the first-group
pointer's enable, the result valid input and the credit and reservation bits).
Masking its three inputs with the flag reaches every copy:

.. list-table:: Gate-level change on the frozen netlist
   :header-rows: 1

   * - Cell
     - Change
     - Loads moved
   * - OR2
     - added: mismatch term OR flag
     - 9 pins in the send term's copies
   * - OR2
     - added: (not forced or no check) OR flag
     - 2 pins in the upper counter bits
   * - AND2
     - added: (forced and check) AND NOT flag
     - 2 pins in the upper counter bits
   * - AND2
     - added: check failure AND NOT flag
     - squash and flag register inputs
   * - AND3 to AND2
     - changed: check active AND the masked not-forced term
     - none

That is 4 cells added, 1 changed and none removed, with 15 input pins moved, and
no register is added, removed or renamed. The register inputs of ``u_check`` and
``u_replay`` (738 points) of the netlist changed this way are equal to those of
the patched RTL's trial netlist, and the same comparison of the unchanged frozen
netlist fails on exactly the 17 registers above. The routed database has scan
flip-flops, resized cells and repair buffers in place of some of these cells, so
the change is mapped onto it by function, not by name.

ECO method
~~~~~~~~~~

The new gates are placed in free sites beside the check logic, and no spare
cells are used. The change is five cells and the partition started at 53%
utilization, so free area near the check is ample. On the signed-off layout the
rows within 10 um of the 16 changed cells (a window of 23.4 by 33.0 um) hold
295 um2 of free area out of 771 um2, and the four new gates take 0.44 um2
after sizing. The trial synthesis of the patched RTL came out 38 cells larger
than the frozen netlist (15 logic cells without buffers and ties), spread
through a restructured netlist, so it gives no smaller patch.

``make lane-eco`` applies the change to the frozen synthesized netlist, which
becomes the ECO's netlist, and the same change to the signed-off routed
database. Each gate and net is first found by its synthesized name and checked
against the frozen netlist's function and connections, through any repair
buffers, and the run stops if any of them differs. The changed AND3 is replaced
in place by an AND2 of the same width. Timing repair may size only the new
gates, and legalization places only them, with every other cell locked. The
database then goes through the flow's fill, final report, GDS and abstract steps
as its own variant.
