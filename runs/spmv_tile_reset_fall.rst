Register port: no request once the management reset falls
==========================================================

Fault
-----

The front end of ``spmv_csr_port`` went on sampling ``csr_req`` and the access
pins for two mgmt_clk edges after ``mgmt_rst_n`` fell, because the synchronized
reset is asserted only after the retiming flip-flops. A master reset with the
tile may change its pins at the fall and lower ``csr_req`` at its next falling
edge. When the fall came in the half cycle before the edge that samples
``csr_req``, that edge took the request with the changed pins (a write of
INJECT), the next edge raised the request, and it stayed up for one mgmt_clk
cycle, long enough for the core side to perform it. The tile bench's
``reset_mgmt`` test sweeps this case at points 26 to 35. On the RTL of
``e4c51bd`` every one of them failed::

   FAIL  bench        15 of 16 items passed, 18 s
   ERROR 3633337 ns cycle 4092: INJECT after the reset at point 26 reads 00000f00 (access read of ID, INJECT before it 00000b05)
   ERROR 3849337 ns cycle 4335: INJECT after the reset at point 27 reads 00000f00 (access write of 00000d07, INJECT before it 00000b05)
   ...
   ERROR 5553337 ns cycle 6254: INJECT after the reset at point 35 reads 00000f00 (access write of 00000807, INJECT before it 00000b05)

Mend
----

``spmv_reset_sync`` also gives ``reset_early``, the inverse of its second stage,
which the stage's asynchronous clear sets as ``rst_n`` falls and which is
released two edges ahead of ``reset``. The front end ANDs ``csr_req`` with its
inverse ahead of the request register and loads the access words only while it
is low, so no edge after the fall takes a request or its words. The path is
inside the mgmt_clk domain (from the second stage to the front end's registers),
so it adds no crossing. A fall that comes too close ahead of an edge to be seen
there is seen at the next edge, and the interface specification asks the
master to keep its pins for 0.5 ns after the fall. On the closure tile of
``tile_r9`` the fall takes 426.4 ps at SS (212.4 ps at FF) from the
``mgmt_rst_n`` pin through the second stage's clear to the last of the front
end's registers, and that register's setup time is 35.9 ps, while the fastest
access pin reaches its register in 55.6 ps at SS (28.1 ps at FF). The path is
bounded only by the port's 4 ns maximum delay, so the 0.5 ns rests on this
layout's figures and is not held by a constraint. With the mend the tile bench
passes 16 of 16 items, the ECO bench too.

Views at the tile's clock-pin slew
----------------------------------

The partition's views were written with an ideal edge at ``core_clk``, and the
tile drove each partition clock pin from a buffer halfway along a 40 to 60 um
wire, which gave 43.5 to 70.6 ps of slew at SS on ``tile_r8``. The views are now
written with a set slew at the clock port (28 ps at SS, 22 at TT, 16 at FF), and
the tile places each partition's clock buffer just outside the partition,
beside its clock pin. Moved so on ``tile_r8``'s placement, the four buffers
gave 27.3 to 28.5 ps at SS and 15.2 to 16.0 ps at FF on the placement's wires.

Against the views of ``e4c51bd``, the clock-to-output arcs moved by +9.4 to
+10.4 ps at SS and +2.9 to +4.2 ps at FF, and the port-register latency that
the tile's clock stage balances to went from 290.5 to 300.1 ps at SS and from
175.0 to 178.1 ps at FF. The partition's database is unchanged: only its
``lane-abstract`` stage ran again.

Build ``tile_r9``
-----------------

The tile was laid out again from synthesis on the mended RTL and the new views
(flow ``b746ef9``), at 8 threads. The partition's ``lane-synth`` to
``lane-final`` stages were kept: their inputs changed only in the view script
and its new setting, and in the reset synchronizer, which the partition does not
instantiate. ``lane-abstract`` ran again, and ``lane-eco`` ran again on the new
views. At global route there was no overflow, with setup +0.3 ps at SS and hold
-15.0 ps at FF. The routed base read on its extraction::

   corner slow: port registers 822 against the mean 514.1 ps of 4889 core_clk registers: earliest -62.3, latest +69.5, 291 over 44.4 ps
   register clock pins 4944: slew at most 148.8 ps, 51 over 60.0 ps; leaf buffer inputs 467: slew at most 192.2 ps
   slow  setup WNS    -30.5 ps  TNS     -117.4 ps  hold WNS     28.7 ps  TNS        0.0 ps
   fast  setup WNS    128.1 ps  TNS        0.0 ps  hold WNS    -27.1 ps  TNS     -261.7 ps

The partition clock pins read 31.5, 29.3, 26.8 and 27.0 ps at SS, against the
views' 28 ps. The first two are higher because the feed buffers of partitions 0
and 1 stand beside tree nets 149 and 105 um away, and the partition buffers'
inputs read 192.2 and 124.3 ps. The clock tree itself came out worse than
``tile_r8``'s (51 register clock pins over 60 ps, against 3). The slowest
nets are leaves of the dealer's gated branches, such as
``clknet_4_2__leaf_u_dealer.g_group[2].u_deal_gate.gated_clk`` (6 loads over
124.5 um, 148.8 ps), and the branch of dealer group 3 clocks its registers
about 118 ps after the mean.

Closure ECO of ``tile_r9``
--------------------------

``make tile-eco`` ran from the start. Its timing round moved 126 port
registers and buffered the 64 partition scan pins. Routed, its worst path was
the shift link from ``scan_in[0]`` to partition 0, where a hold buffer
(HB4xp67) drove the link's long wire with 526 ps of slew::

   timing eco_after: slow  setup WNS   -249.8 ps  TNS     -364.4 ps  hold WNS     -7.4 ps  TNS       -7.4 ps
   timing eco_after: fast  setup WNS     99.5 ps  TNS        0.0 ps  hold WNS    -11.0 ps  TNS     -130.4 ps

The last round's first pass repaired that slew. Each pass's worst setup slack
at SS and hold slack at FF, as timed before routing (on the extraction, with
the repairs' new nets unrouted) and after:

.. list-table::
   :header-rows: 1

   * - Pass
     - Level
     - Setup before routing (ps)
     - Setup routed (ps)
     - Hold routed at FF (ps)
   * - 1
     - 0
     - +3.5
     - -31.3
     - -1.1
   * - 2
     - 0
     - +6.8
     - -44.2
     - +3.5
   * - 3
     - 1
     - -20.9
     - -31.5
     - +3.5
   * - 4
     - 2
     - +20.3
     - -7.1
     - +3.3
   * - 5
     - 3
     - -1.4
     - -7.1
     - +6.1
   * - 6
     - 3
     - +9.0
     - -1.5
     - +5.9
   * - 7 (taken out)
     - 4
     - +7.3
     - -7.2
     - +6.1

Passes 3 to 5 could not mend the link from ``u_spine1/lane_grp_data[24]`` to
``scan_out[0]`` (-7.1 ps after pass 5). One of its repeaters, ``wire3972``,
stood at (196.6, 132.3) um, 70 um up the channel between partitions 2 and 3,
while its driver and load stand in the spine band, 138.5 um of extra wire that
no sizing makes up. Pass 6 brought that path to within the limit by sizing, and
left -1.5 ps on the path from ``u_dealer.g_group[3].digits[0]`` to
``u_spine2/lane_grp_data[94]``, whose launch clock is the late dealer branch.
A seventh pass was tried at level 4 (commit ``297e9b1``), which also moves such
a repeater, worst detour first, to the middle of the line from its driver to
its load. On pass 6's database no repeater of a failing path stood more than
40 um off its line, so it only sized one cell, and routed it read -7.2 ps. It
was taken out again (``c132835``). The stage now ends with a threshold swap
(``eco_swap.tcl``, flow ``6fa3342``): the cells of the paths still failing take
their lower-threshold twin in place, so the wires and their extraction stay as
they are. On pass 6's database it swapped 14 cells from RVT to LVT::

   timing eco_swap_before: slow  setup WNS     -1.5 ps  TNS       -2.2 ps  hold WNS     28.7 ps  TNS        0.0 ps
   timing eco_swap_before: fast  setup WNS    129.7 ps  TNS        0.0 ps  hold WNS      5.9 ps  TNS        0.0 ps
   eco: 14 cells of failing setup paths swapped
   timing eco_swap: slow  setup WNS      4.1 ps  TNS        0.0 ps  hold WNS     28.7 ps  TNS        0.0 ps
   timing eco_swap: fast  setup WNS    129.7 ps  TNS        0.0 ps  hold WNS      5.9 ps  TNS        0.0 ps

Pass 6's script was edited while the pass ran, for the seventh pass. OpenROAD
reads a script one command at a time, so after the pass had written its
database, extraction and timing, the reader went on in the edited file and
stopped on a fragment of it (``can't read "bterm"``). The pass's database was
complete, and the edit changed no step of a pass at levels 0 to 3, so the
stage's last steps (fill, final report, GDS) were run on it with the stage's
own commands. The swap and those last steps were then run the same way with the
swap in the stage, and its stamp was written for flow ``6fa3342``. The stage
thus ran from the start under ``make tile-eco`` up to pass 6, and its last
steps by hand with the stage's commands.

Sign-off and own checks
-----------------------

Both levels' partition sign-offs ran again on this commit with the release bars,
since the bench and the views changed, and passed::

   SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The tile's closure variant and the tile on the ECO partition, with ``--record``
and their own output folders::

   fail setup/func/SS: -0.001499 ns (at least 0), u_dealer.g_group[3].digits[0]$_DFF_P_/QN to u_spine2/lane_grp_data[94]$_DFF_P_/D; 2 of 10974 endpoints miss
   SIGNOFF PASS spmv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS spmv_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The first line is pass 6's database, before the threshold swap; the other two
are the final tile's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile_r8``
     - ``tile_r9``
   * - Setup at SS (ps)
     - +0.4
     - +4.1
   * - Hold at FF (ps)
     - +6.2
     - +6.1
   * - Flat setup at SS, hold at FF (ps)
     - -7.4, -0.7
     - +4.1, +6.1
   * - Cells at synthesis
     - 20,627
     - 20,436
   * - Cell area (um2)
     - 4,128.6
     - 4,074.5
   * - Wire (um)
     - 340,545
     - 338,260
   * - Hold buffers
     - 2,814
     - 2,258
   * - Power (mW, estimate)
     - 285.6
     - 285.8

Flat timing across both levels, with each partition's netlist and parasitics
(``make -f flow/signoff.mk own-flat-tile own-flat-tile-eco``)::

   flat tile SS setup: WNS +4.1 ps, TNS 0.0 ps
   flat tile SS slew: 0 pins over their limit
   flat tile FF hold: WNS +6.1 ps, TNS 0.0 ps
   flat tile FF slew: 0 pins over their limit

The tile on the ECO partition reads the same four lines. On ``tile_r8`` flat
timing read -7.4 ps at SS and -0.7 ps at FF (-0.9 ps on the ECO partition).

The view check still fails::

   view_check: SS input setup: worst view minus netlist -32.3 ps at u_lane3/scan_in[2] (view +408.2, netlist +440.5)
   view_check: SS output setup: worst view minus netlist -36.8 ps at u_lane3/scan_out[2] (view +447.6, netlist +484.4)
   view_check: FF output setup: worst view minus netlist -17.2 ps at u_lane3/scan_out[2] (view +655.1, netlist +672.4)
   view_check: 3530 pin checks differ by more than 2.0 ps
   VIEW_CHECK FAIL

The worst figures are the scan pins, as on ``tile_r8``. On the other pins the
differences shrank from 5 to 26 ps at SS to the following (medians, view minus
netlist, in ps):

.. list-table::
   :header-rows: 1

   * - Partition
     - Clock-pin slew at SS (ps)
     - Input setup, SS
     - Input hold, SS
     - Output setup, SS (range)
     - Input setup, FF
   * - 0
     - 31.5
     - +4.4
     - -2.3
     - -10.8 to -4.0
     - +3.1
   * - 1
     - 29.3
     - +5.1
     - -3.1
     - -11.8 to -4.4
     - +3.3
   * - 2
     - 26.8
     - +7.3
     - -5.3
     - -13.9 to -6.8
     - +4.1
   * - 3
     - 27.0
     - +7.0
     - -5.1
     - -13.8 to -6.4
     - +4.0

The views read every partition's clock a few ps later than the netlist does,
most where the pin's slew is lowest, so the clock slew alone does not explain
what is left. Its cause was not found in this round, and the check stands in
``signoff/pending``.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=10`` ran in a fresh clone of
``ff016f5`` whose ``build`` links to this build's folder, so every stage was
kept by its content key and the run signed off and checked what the stages had
built::

   SIGNOFF PASS spmv_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS spmv_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_tile_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` had nothing to compare in the clone, which has no locked copy beside
it; it passed in the checkout's own bench runs. Every own check passed but the
view check (``view_check: 3530 pin checks differ by more than 2.0 ps``), so the run ended in a failure of the own checks.

Not run
-------

``make handoff`` wrote its 25 files on this build, and the 10 hand-off SDC
stand alone. The 0.5 ns
that the master must hold its pins after ``mgmt_rst_n`` falls is not held by a
constraint.
