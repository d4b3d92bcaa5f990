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

Not run
-------

No closure ECO ran on the mended tile, so neither its clock-slew cut nor the
DRT-1231 stops were seen. The tile on the ECO partition (``make tile-lane-eco``),
its sign-off, the hand-off and a release run were not made on the mended RTL.
