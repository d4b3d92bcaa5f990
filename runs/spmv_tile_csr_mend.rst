Register port: access words held from the sampling edge
=======================================================

A management reset that fell between the edge that samples ``csr_req`` and the
next edge let the tile perform an access that the master never made.
``spmv_csr_port`` loaded ``access_write``, ``access_address`` and
``access_data`` on every edge while ``request`` was 0, and so also on the edge
that raises ``request``, one edge after ``request_in`` had sampled
``csr_req``. A master reset with the tile lowers ``csr_req`` and may change its
other pins at once, and the synchronized management reset reaches the front end
only after that edge, so the words loaded there were the master's reset pins.
The locked tile bench now sweeps this case in ``reset_mgmt``. On the frozen RTL::

   FAIL  bench        15 of 16 items passed, 23 s
           fail run/test=reset_mgmt: BENCH FAIL 2 errors in test reset_mgmt, after: ERROR 1585337 ns cycle 1785: INJECT after the reset at point 10 reads 00000f00 (access read of ID, INJECT before it 00000f06)

Fix
---

The words load only while ``request_in`` and ``request`` are both 0, so they are
taken on the edge that samples ``csr_req`` and held until the request has ended.
The crossing reasons of both tile configurations say so. With the mend the
tile bench passes 16 of 16 items, and coverage and mutants pass
(``signoff run signoff/spmv_tile.toml --only bench`` and
``--only coverage,mutants``). The only other boundary register on the port, the
core side's ``read_data``, is loaded on the edge that raises the acknowledge and
held until it falls, after the request synchronizer, so it needs no change.

Layout
------

The mend changes the tile's RTL, so the tile is laid out again from synthesis
on the partition of release 1.0, which the mend does not touch. The partition
flow was brought back to release 1.0's steps for this (its hold-recovery
changes had no signed-off build), and it rebuilt the signed-off partition: cell
area 2,787.6 um2, setup +17.8 ps at SS and hold +6.3 ps at FF, as in release
1.0. Its views carry the OCV (``spmv_lane_views.rst``).

The partition's sign-off on the rebuild read the release figures, and its
``record`` check failed only on the tile bench's new workload (below), which
the partition's power is taken from::

   fail bench_nonzeros_per_cycle: 10.086, recorded as 12.561 (within 0.251)

Its figures were recorded in a run of their own (``--record``, SIGNOFF PASS,
28 checks), and ``--release`` then gave SIGNOFF PASS with 29 checks. The
partition ECO (``make eco-rtl lane-eco``) was rebuilt and recorded the same way
(SIGNOFF PASS, 29 checks).

Tile build ``tile_r5``
----------------------

The tile was built from synthesis with the tile flow as it stood (clock stage
of ``spmv_tile_clock2.rst``). The clock report after the clock stage, on
placement parasitics::

   corner slow, placement parasitics of 4_cts, port-register latency of the view 290.5 ps
   port registers 823 against the mean 593.4 ps of 4889 core_clk registers: earliest -50.7, latest +46.7, 45 over 44.4 ps
   register clock pins 4944: slew at most 98.4 ps, 68 over 60.0 ps; leaf buffer inputs 451: slew at most 148.0 ps
   corner fast, placement parasitics of 4_cts, port-register latency of the view 175.0 ps
   port registers 823 against the mean 334.9 ps of 4889 core_clk registers: earliest -39.6, latest +55.5, 237 over 44.4 ps

Two causes were found on the stage's database:

- The partitions' clock buffers stood at the partitions' clock pins, so three
  wires of about 85 um hung on one tree net, driven by a BUFx6f of the
  builder's repair that feeds half the tree. The balancing had set the
  registers' mean at 526.5 ps at SS; after the joins it was 593.4 ps. The same
  database with the three buffers' inputs cut reads 536.9 ps at SS and 306.8 ps
  at FF, against 593.4 and 334.9 with them. The partitions then stood 27 to
  56 ps before their spine registers.
- The clock stage cut its slow leaves before it moved the port registers. Leaves
  that took registers from 40 to 60 um away ended with 24 or 25 registers over
  50 to 58 um and 60 to 83 ps of clock-pin slew at SS.

Global route then passed without overflow, repaired setup to +0.018 ns, found
735 hold endpoints (-61.7 ps at FF, on the dealer's boundary registers) and
stopped in its hold repair::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'place2902/Y'.

``place2902`` drives one load, a spine repeater, which the flow bars from repair
(``set_dont_touch``) so that setup repair cannot upsize it in its fixed slot.

Fixes, judged in the next build from the same placement:

- Each partition's clock buffer stands beside the driver of the tree net that
  feeds it, so the long wire hangs on the buffer (``tile_clock::attach``).
- The clock stage cuts slow leaves again after the port-register moves.
- The nets into the spine repeaters are closed to repair too.
- The ECO's timing round cuts leaves over 56 ps at SS on the routed extraction
  before it moves port registers.

Build ``tile_r6``
-----------------

From the same placement, with those fixes. The clock report after the clock
stage::

   corner slow: port registers 823 against the mean 550.7 ps of 4889 core_clk registers: earliest -30.5, latest +55.9, 15 over 44.4 ps
   register clock pins 4944: slew at most 212.1 ps, 5 over 60.0 ps
   corner fast: port registers 823 against the mean 314.5 ps of 4889 core_clk registers: earliest -20.0, latest +48.8, 166 over 44.4 ps
   u_lane3 clock pin 178.4 ps, port registers 353.4 ps; spine registers 199, mean 316.7 (-36.7)

The joins moved the registers' mean by 20 ps instead of 66. The 166 port
registers over the limit at FF are the packer's output slots, 48.8 ps late at
FF only. The slew over 60 ps is at the partitions' clock pins: each buffer now
drives an 85 um wire alone, at 212 ps on placement parasitics, and the
partitions stood up to 37 ps after their spine registers at FF. Global route
passed without overflow; its repair left setup at -1.2 ps at SS and hold at
-57.3 ps at FF, on the accumulator banks' write data (``u_acc_bank2``, clocked
56 ps after the sum registers that feed it, with the macro's 50 ps hold time).

Clock stage of ``tile_r7``
--------------------------

Each partition's clock now passes through two buffers, one beside the feed's
driver and one halfway to the clock pin, so neither the tree net nor one
buffer carries the whole wire. From the same placement::

   corner slow: port registers 823 against the mean 549.5 ps of 4889 core_clk registers: earliest -30.6, latest +55.9, 15 over 44.4 ps
   register clock pins 4944: slew at most 98.4 ps, 3 over 60.0 ps
   u_lane3 clock pin 242.3 ps, port registers 532.8 ps; spine registers 199, mean 546.7 (+13.9)
   corner fast: port registers 823 against the mean 314.0 ps of 4889 core_clk registers: earliest -20.0, latest +48.8, 166 over 44.4 ps

Every partition now stands within 14 ps of its spine registers at both corners
(up to 37 ps before). The three pins over 60 ps are on one gated leaf of the
dealer, and the packer's output slots still stand 48.8 ps late at FF.

``tile_r6`` routed
------------------

``tile_r6`` went on through detailed routing (0 violations), the final report
and GDS, without the closure ECO (layout picture ``spmv_tile_r6.png``). The tile clock report on its extraction::

   corner slow, extracted parasitics of 6_final: port registers 823 against the mean 543.5 ps of 4889 core_clk registers: earliest -31.5, latest +73.1, 335 over 44.4 ps
   register clock pins 4944: slew at most 170.7 ps, 45 over 60.0 ps; leaf buffer inputs 455: slew at most 308.8 ps
   corner fast, extracted parasitics of 6_final: port registers 823 against the mean 316.7 ps of 4889 core_clk registers: earliest -22.9, latest +84.4, 427 over 44.4 ps
   fabric input registers 816: mean +38.2 ps from the mean

The routed tree is far slower than the one the clock stage balanced: leaf
buffer inputs reach 308.8 ps against 169.4 ps on placement parasitics, and
clock-pin slew 170.7 ps against 98.4. The clock stage estimates clock wires at
M5's resistance, but the tree's nets were routed largely on M3 and M4 (the net
feeding 42 leaf buffers at 308.8 ps has 55 M3 and 57 M4 segments against 33 on
M5). The hold buffers rose to 3,772 (1,888 on the fabric inputs, whose
registers came 33 to 38 ps after the mean), against 3,457 in release 1.0.

Sign-off of this base run (``signoff run signoff/spmv_tile.toml -D
tile_variant=base``) passed equiv, rtl, bench, coverage, crossings, lvs,
routing, gatesim, ir and sdc on the mended netlist, and failed::

   fail setup/func/SS: -0.026748 ns (at least 0), u_dealer.g_group[3].digits[1]$_DFF_P_/QN to u_spine3/lane_grp_data[93]$_DFF_P_/D; 64 of 10974 endpoints miss, by 0.4088 ns in all
   fail hold/func/FF: -0.046924 ns (at least 0), fab_out_ready to u_packer.slot_select[26]$_SDFFE_PN0P_/D; 130 of 10972 endpoints miss, by 0.6129 ns in all
   fail port_skew/func/SS/core_clk: 0.072764 ns (at most 0.0444), u_packer.slot_select[30]$_SDFFE_PN0P_/CLK at 0.6166, mean 0.5438; 325 of 823 port registers over
   fail slew/func/TT: 131.72 ps (at most 60), u_dealer.g_group[2].dealt[94]$_SDFF_PP0_/CLK; 41 of 4932 pins over
   fail slew/func/SS: 59 pins over; worst _32281_/A 0.8622 ns (at most 0.32), _32238_/B 0.4958 ns (at most 0.32)

drc, levels and goals passed too. The verdict::

   SIGNOFF FAIL spmv_tile (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

``record`` fails on the changed workload's rate and on this run's slack and
wire length (348,320 um against 299,762). The tile's rows in ``signoff.csv``
were not rewritten, since the run is not signed off. Synthesis gave 20,627
cells (20,741 in release 1.0), the cell area is 4,189.5 um2 and the power
285.8 mW (estimate).

Flat timing (``make -f flow/signoff.mk own-flat-tile`` on the base run) read
setup -29.7 ps at SS and hold -40.9 ps at FF.

The view check (``own-views``) ran on a routed tile for the first time. Its
netlist side first stopped on ``get_pins -leaf``, which this sta lacks, and then
on the partitions' supply ports, which the views do not have. Both are fixed in
``scripts/flat_timing.tcl``. It then failed::

   view_check: SS input hold: worst view minus netlist -99.7 ps at u_lane2/scan_in[5] (view +291.9, netlist +391.6)
   view_check: FF input hold: worst view minus netlist -78.4 ps at u_lane2/scan_in[5] (view +167.9, netlist +246.4)
   view_check: 3580 pin checks differ by more than 2.0 ps
   VIEW_CHECK FAIL

The worst pins are on the shift paths between partitions, whose scan-out
buffer stands at the chain's last flop, far from the port, in the partition of
release 1.0. On an output the netlist side takes the slack at the driver inside
the partition, which also counts paths from that driver to the partition's own
logic. So part of the 3,580 differences may come from the check, not the views.
They were not separated.

Global route of ``tile_r7`` (run at 6 threads beside other runs, so its
database is not the one that the flow's 8 threads give) passed without overflow
and read::

   timing 5_1_grt: slow  setup WNS      0.2 ps  TNS        0.0 ps  hold WNS     12.6 ps  TNS        0.0 ps
   timing 5_1_grt: fast  setup WNS    186.5 ps  TNS        0.0 ps  hold WNS    -42.9 ps  TNS      -78.8 ps

against -1.2 ps and -57.3 ps (TNS -329.3 ps) for ``tile_r6``. It routed with
0 violations (6 threads too), and the tile clock report on its extraction
read::

   corner slow: port registers 823 against the mean 558.9 ps of 4889 core_clk registers: earliest -45.3, latest +68.3, 177 over 44.4 ps
   register clock pins 4944: slew at most 83.6 ps, 13 over 60.0 ps; leaf buffer inputs 455: slew at most 312.2 ps
   corner fast: port registers 823 against the mean 329.0 ps of 4889 core_clk registers: earliest -27.3, latest +80.2, 235 over 44.4 ps

.. list-table:: Routed base runs of the mended tile, on extraction
   :header-rows: 1

   * - Figure
     - ``tile_r6``
     - ``tile_r7``
   * - Port registers over 44.4 ps, SS / FF
     - 335 / 427
     - 177 / 235
   * - Clock-pin slew, most at SS (pins over 60 ps)
     - 170.7 ps (45)
     - 83.6 ps (13)
   * - Leaf buffer input slew, most at SS
     - 308.8 ps
     - 312.2 ps
   * - Setup at SS, hold at FF (flow's final report)
     - -26.7 ps, -59.6 ps
     - -47.8 ps, -58.0 ps
   * - Hold buffers
     - 3,772
     - 2,824 (1,475 on fabric inputs)

The two buffers took the slow partition clock pins out, and the hold buffers
fell below release 1.0's 3,457. The routed tree's inner nets stay as slow as
in ``tile_r6``, so the port-register skew and the hold on the fabric inputs
still miss: the tree must be built against the wires that routing gives it.
``tile_r7`` was not signed off.

Slow inner nets of ``tile_r7``
------------------------------

On ``tile_r7``'s routed base, 562 of the 667 clock buffer inputs read within
70 ps on the placement's wires, and their routed slew came -17 to +37 ps off
that. The rest were nets the clock stage had loaded after it cut its slow nets.
The leaf balancing had fed 23 more leaves from ``clknet_4_10_0_core_clk_regs``
(one BUFx24, 42 loads over 54 x 49 um), which read 169 ps at its loads on the
placement's wires and 312 ps once routed (7.8 kOhm over 238 um of M4 and M5),
and its leaves came 60 ps later than balanced. The routed wire of that net had
about the Steiner estimate's length and capacitance. A resistance estimate
fitted to all clock nets (33 ohm/um) moved the routed-against-estimated spread
of the register arrivals from 19.2 to 20.3 ps (standard deviation), so the fault
lies in the loaded nets and not in the per-um figures.

Build ``tile_r8``
-----------------

The clock stage of ``tile_r8`` (flow ``796a27e``) feeds a leaf again only from
a net whose loads stay within 70 ps at SS, unless they already read more, and
cuts a tree net over 70 ps again after each round of leaf cuts. The leaf
balancing refused 65 trials and fed 76 leaves again (101 in ``tile_r7``). Run
with the make targets at 8 threads, from the same placement::

   corner slow, placement parasitics of 4_cts
   port registers 823 against the mean 538.3 ps of 4889 core_clk registers: earliest -52.7, latest +41.0, 61 over 44.4 ps
   register clock pins 4944: slew at most 98.4 ps, 3 over 60.0 ps; leaf buffer inputs 459: slew at most 88.0 ps
   timing 5_1_grt: slow  setup WNS      0.0 ps  TNS        0.0 ps  hold WNS     23.2 ps  TNS        0.0 ps
   timing 5_1_grt: fast  setup WNS    205.0 ps  TNS        0.0 ps  hold WNS      7.0 ps  TNS        0.0 ps

Global route had no overflow. The routed base read on its extraction::

   corner slow: port registers 823 against the mean 525.0 ps of 4889 core_clk registers: earliest -53.5, latest +60.5, 241 over 44.4 ps
   register clock pins 4944: slew at most 78.0 ps, 3 over 60.0 ps; leaf buffer inputs 459: slew at most 100.6 ps
   corner fast: port registers 823 against the mean 303.6 ps of 4889 core_clk registers: earliest -32.7, latest +56.6, 176 over 44.4 ps
   timing eco_before: slow  setup WNS    -34.8 ps  TNS     -185.2 ps  hold WNS     14.9 ps  TNS        0.0 ps
   timing eco_before: fast  setup WNS    163.8 ps  TNS        0.0 ps  hold WNS     -3.7 ps  TNS      -16.7 ps

The most slew at a leaf buffer's input is now 100.6 ps routed against 88.0 ps at
the clock stage (312.2 against 169.4 in ``tile_r7``), and the hold buffers fell
to 2,599. The spine registers, whose branches run up the
narrow channels, came 30 ps later once routed than at the clock stage (lane 0's
+22.8 to +52.7 ps against its partition's port registers at SS), and the port
registers spread wider at SS than in ``tile_r7``. Those are left to the
closure ECO's port-register moves on the extraction.

Closure ECO of ``tile_r8``
--------------------------

The timing round at first cut the slow leaves and moved port registers, as
before. It left 129 of the packer's slot registers 42 to 60 ps late at both
corners with no leaf within 60 um to move them to: their 17 leaves all hung
on one slow net of the dealer branch (``net3905``). The round now feeds such a
leaf again first, from a net of buffers alone within 40 um (then 60 um) whose
extracted arrival brings its port registers within 28 ps of the mean. All 17
were fed again, with predicted misses of 5.8 to 27.8 ps. The round then put a
BUFx4f beside each of the 64 partition scan pins. Its own timing after
routing, and the tile clock report on its extraction::

   timing eco_after: slow  setup WNS    -45.7 ps  TNS     -156.2 ps  hold WNS     14.3 ps  TNS        0.0 ps
   timing eco_after: fast  setup WNS    154.4 ps  TNS        0.0 ps  hold WNS    -13.8 ps  TNS     -187.1 ps
   corner slow: port registers 823 against the mean 525.1 ps of 4889 core_clk registers: earliest -35.3, latest +39.4, 0 over 44.4 ps
   register clock pins 4944: slew at most 74.4 ps, 38 over 60.0 ps; leaf buffer inputs 456: slew at most 109.6 ps
   corner fast: port registers 823 against the mean 304.2 ps of 4889 core_clk registers: earliest -20.1, latest +45.2, 8 over 44.4 ps

The worst setup path ran from ``u_spine1/lane_grp_data[24]``, clocked 62 ps
after the mean, to ``scan_out[0]``, and the next two from ``scan_in[0]`` and
``scan_in[2]`` through the new buffers at ``u_lane0``, whose inputs read 324
and 330 ps of slew: the round repaired slew before those nets had wires. The
38 slow clock pins were on the clock stage's delay buffers for early port
registers, with 21 to 24 registers each. The first pass of the last round
stopped on swapping a spine repeater, which the flow bars from repair
(ODB-0368). The last round now lifts that bar for the swap, runs the timing
round's clock steps again on its extraction, with a late leaf fed again when
it is late at both corners and more than 36 ps late at one, and repairs slew
before setup and hold. It ran from the timing round's saved database, so the
timing round was not run again. Its first pass fed 2 leaves again, cut 7 slow
leaves, moved 52 port registers and repaired setup to +3.0 ps and hold to
+3.4 ps before routing.

The last round's passes, each timed on its own extraction before its repairs
and again once its changes were routed:

.. list-table:: Last round of ``tile_r8``'s closure ECO, worst setup at SS and hold at FF
   :header-rows: 1

   * - Pass
     - Start
     - Repaired, before routing
     - Routed
   * - 1
     - -45.7 ps, -13.8 ps
     - +3.0 ps, +3.4 ps
     - -63.8 ps, -15.3 ps
   * - 2
     - -63.8 ps, -15.3 ps
     - +4.4 ps, +3.2 ps
     - -74.0 ps, -23.5 ps
   * - 3 (sizing only)
     - -74.0 ps, -23.5 ps
     - +4.3 ps, +3.4 ps
     - -21.9 ps, +2.9 ps

The first two passes' slew repair strung BUFx2 cells on the wire from
``scan_in[0]`` to the new buffer at ``u_lane0``, whose nets had no wires when
they were timed, and setup on that path fell to -74.0 ps once routed. The
third pass sized 8 cells and swapped 5 pins, adding no buffer for setup, which
mended it. Its routed miss of -21.9 ps lay on the dealer-to-spine paths into
``u_spine3``, through spine repeaters that no repair may touch (193 ps of slew at
the spine register). After the second pass the port registers stood within
44.4 ps at both corners (34.5 ps at SS, 43.4 ps at FF), and three clock pins
read over 60 ps at SS (74.4 ps at most, on single-register leaves of a dealer
clock gate and on ``u_lane0``'s clock pin), which the leaf cuts cannot mend.
A fourth pass swaps the repeaters on failing setup paths to their
lower-threshold twin and sizes with 20 ps of margin. ``make tile-eco`` runs the
four passes. Here each pass ran from the database that the pass before it
saved, with the code changes landing between passes in ways that leave the
earlier passes' steps as they ran. ``make tile-eco`` was not run again from the
start, so that it gives the same database is expected but not shown.

Sign-off after the fourth pass (``signoff run signoff/spmv_tile.toml --record``
on the closure variant) passed every check but two::

   fail setup/func/SS: -0.002909 ns (at least 0), fab_out_ready to u_packer.g_slot[3].slot[55]$_SDFFCE_PP0P_/D; 3 of 10974 endpoints miss, by 0.004143 ns in all
   fail slew/func/TT: 70.854 ps (at most 60), u_dealer.g_group[2].dealt[79]$_DFF_P_/CLK; 2 of 4932 pins over
   SIGNOFF FAIL spmv_tile (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Port-register skew, electrical, drc, lvs, equiv and the rest passed. Cell area
4,125.2 um2, 285.6 mW (estimate), wire 340,500 um. The tile on the ECO partition
failed the same two items. Flat timing read -10.5 ps at SS and -0.5 ps at FF
with no pin over its slew limit at either corner, and the view check 3,539
differences, the worst 31.4 ps, on a shift link at ``u_lane3``. The two slow
clock pins hang alone or in pairs on leaves of the dealer's clock gate, which
the leaf cut does not reach. A fifth pass moves those leaves' drivers to their
loads and repairs hold with 6 ps of margin.

The fifth pass first moved the two slow leaves' drivers to their loads, and
global routing then stopped with congestion (GRT-0116); it now gives each such
clock pin a BUFx6f of its own beside it. Routed, it read -2.5 ps of setup at SS
on one endpoint and +5.6 ps of hold at FF in the flow's timing. Its sign-off
passed clocks, electrical, lvs and routing, and failed slack and parasitics::

   fail setup/func/SS: -0.002463 ns (at least 0), u_dealer.g_group[2].digits[0]$_DFF_P_/QN to u_spine3/lane_grp_data[73]$_DFF_P_/D; 1 of 10974 endpoints miss, by 0.002463 ns in all
   fail SS: 1 of 27495 loaded nets have no or partial parasitics (unrouted or open?): clock_sink7195

``insert_buffer`` had given one of the two buffers and its output net the same
name. The SPEF then reads the net's nodes as pins of the buffer, and the
netlist declares the name twice, on which the scan-shift check's iverilog
stopped. The nets now get a name of their own, and the fifth pass ran again
from the fourth pass's database (flow ``cbf1232``). Routed, it read -3.0 ps of
setup at SS and +5.6 ps of hold at FF in the flow's timing, and its sign-off
(``--record``) failed slack alone::

   fail setup/func/SS: -0.003011 ns (at least 0), u_dealer.g_group[2].digits[0]$_DFF_P_/QN to u_spine3/lane_grp_data[73]$_DFF_P_/D; 1 of 10974 endpoints miss, by 0.003011 ns in all

The miss is on the path out of ``digits[0]``, whose clock the new buffer
delays, into a spine register behind a spine repeater. Hold at FF read +5.6 ps, and
clocks, parasitics, electrical, lvs, routing, equiv, bench, gatesim and mutants
passed, drc too::

   SIGNOFF FAIL spmv_tile (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL spmv_tile_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record

The tile on the ECO partition (``make tile-lane-eco``) failed slack by the same
3.0 ps and passed every other check. Flat timing
read -7.2 ps at SS and -0.7 ps at FF (-0.9 ps on the ECO partition), with no
pin over its slew limit; the scan-shift, four-state, SLVT and floorplan checks
passed. The view check on this database failed with 3,535 pin checks over
2 ps, the worst 31.3 ps (input setup at ``u_lane3/scan_in[2]`` at SS).

.. figure:: spmv_tile_r8.png

   ``tile_r8`` after the closure ECO (flow ``cbf1232``).

A sixth pass, sizing only as the fifth, resized one cell and added one hold
buffer on the fifth pass's database (flow ``f319287``). Routed, the flow read
+2.7 ps of setup at SS and +6.1 ps of hold at FF, and sign-off read::

   PASS  slack        39 of 39 items passed
   figures: period_ns=0.888 setup_slack_ns=0.000367 hold_slack_ns=0.00617

The whole sign-off of the closure variant with ``--record``::

   SIGNOFF PASS spmv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Cell area 4,128.6 um2, 285.6 mW (estimate), wire 340,545 um, 20,627 cells at
synthesis, 2,814 hold buffers. The tile's rows in ``signoff.csv`` are this
run's. Flat timing read -7.4 ps at SS and -0.7 ps at FF (-0.9 ps on the ECO
partition), with no pin over its slew limit, and fails. The tile on the ECO partition
(``make tile-lane-eco`` and ``signoff run signoff/spmv_tile_eco.toml --record``)::

   SIGNOFF PASS spmv_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The view check on this database failed with 3,534 pin checks over 2 ps, the
worst 31.3 ps. Both tile configurations were then run with the release bars,
each with its default output folder::

   SIGNOFF PASS spmv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS spmv_tile_eco: 31 passed; not applicable: antenna, rebuilt, faults

View check
----------

The view check was run on ``tile_r7``'s routed base, read from a folder of its
own, to find what the 3,580 differences of ``tile_r6`` are made of. It failed
with 3,583 pin checks over 2 ps, in three groups:

- 3,328 checks on the partition pins other than scan. The views are written
  with an ideal edge at the partition's ``core_clk`` pin, and their arcs have
  no clock-slew index, while in the tile the four clock pins see 43.5 to
  70.6 ps of slew at SS and the partition's own clock wire adds to it. Every
  clock-to-output arc of the view reads early and every input check late: at
  SS inputs read -5 to -20 ps in setup and +10 to +26 ps in hold against the
  netlist, outputs the reverse, about half of that at FF, constant within a
  partition and following its clock-pin slew. The partition timed alone with
  43.5, 55.1 and 70.6 ps at its clock port predicts each partition's offset to
  within 3 ps.
- 255 checks on the shift links between partitions and to the tile's scan
  ports. The views' scan-in checks are scalars taken at 17 ps of input slew,
  and their scan-out arcs are the BUFx2's own tables, with the partition's
  wire from the chain's last flop to the pin (5.76 kOhm, 21.6 fF) left out.
  In flat timing the link from ``u_lane1/scan_out[4]`` reached
  ``u_lane2/scan_in_4_buffer/A`` with 554 ps of slew, against the 320 ps limit,
  and its setup differed by 127 ps.
- 4 setup checks on which the netlist side took a pin's own slack. That slack
  carried the clock reconvergence credit of another path to the same register
  (38.1 ps on ``u_lane2/res_credit``).

The check now takes the worst path through each pin by path search on both
sides, which ends the third group and the output-side weakness (every output
driver of the partition feeds only its port), and its broken-view input links
its files by real path, so that ``--break view`` fails on the broken views and
not on missing files. Flat timing now counts pins over their slew limit across
both levels, which it did not before: on ``tile_r7``'s base it failed with 74
pins at SS, ``scan_mode``'s port net and the shift links into the partitions
the worst. The closure ECO buffers each partition scan pin (plan, Closure ECO
at the tile). The first group needs the partition's views written with the
tile's clock-pin slew, and so a new partition build and tile layout, which
were not made. The view check fails on it.

Not run
-------

``make tile-eco`` was not run again from the start on the final flow, and no
clean-checkout release run was made. ``make handoff`` wrote its 25 files on this
build. Its tile SDC step ran for the first time, and the check that the
hand-off SDC stand alone first failed on the tile's four: ``write_sdc`` groups
objects of several kinds with ``list``, which the check did not know. With
``list`` among its queries the 10 hand-off SDC stand alone, and the sourced bad
input still fails.
