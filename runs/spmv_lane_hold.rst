Partition hold padding, timing views and clock leaves
=====================================================

Release 1.0's partition carries 2,442 hold buffers in 19,573 cells: the clock
tree stage inserted 2,155, the figure that ``spmv_lane_route.rst`` gives, and
global routing 287 more. These runs remove the causes, at the same outline,
pins and RTL (``0c6a29e``), each built from synthesis to the timing views
(``make lane-synth`` to ``lane-abstract``) and judged at the clock tree and by
sign-off. They were built in folders of their own (``build/lane_r2`` and so on)
and are named here by those folders.

Causes
------

A probe on the placed partition removed the hold buffers of the clock tree
stage, timed the tree again on placement parasitics and sorted every endpoint
under the 10 ps margin at FF by kind (426 endpoints in all):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst hold slack at FF
   * - SRAM inputs
     - 188
     - -63.3 ps (``u_replay1.u_rf/wdata_in[46]``)
   * - partition inputs
     - 119
     - -26.0 ps (``ctl_inject_attempts[2]``)
   * - scan inputs (SI)
     - 81
     - -18.1 ps
   * - register to register
     - 38
     - -15.6 ps

That probe ran after the chains had been threaded by leaf (below); stitched by
location alone, 511 endpoints missed at the same stage. The SRAM views ask
50 ps of hold at every corner, so each SRAM input needs about 60 ps of delay
at FF, which took five BUFx2 each. The partition's flow barred the kit's delay
cells (``HB1xp67`` to ``HB4xp67``) with the platform's list of unused cells, as
the tile's flow already allows.

Scan chains were stitched by location after placement, so three shift paths in
four crossed between clock leaves (1,986 crossings in 2,672 flops), up to 42 ps
apart at SS. A shift path from a flop to the next in the same leaf meets hold
by itself: clock-to-output 29.3 ps at FF against 2.9 ps of hold time and 8 ps
of uncertainty.

Fixes
-----

- The chains are threaded again once the tree is built
  (``scan_relink_by_leaf``, design plan, section Test): 487 crossings in all,
  each from a leaf at least as late as the one that captures.
- Hold repair may use the kit's delay cells, at the tree and at global route.
- The flow repairs setup to 18 ps and hold to 9 ps: the partition's targets are
  15 ps and 5 ps, and sign-off read setup equal to the flow's final report,
  while extraction took 4 ps of hold in release 1.0.

.. list-table:: Hold buffers inserted at the clock tree stage (placement parasitics)
   :header-rows: 1

   * - Run
     - Chains
     - Delay cells
     - Hold buffers
   * - ``lane_pos``
     - threaded by leaf, leaves in chain order
     - barred
     - 1,004
   * - ``lane_try``
     - threaded by leaf, latest leaf first
     - barred
     - 904
   * - ``lane_r2``
     - threaded by leaf, latest leaf first
     - free
     - 366

Threading by leaf costs wire: the routed partition has 118,600 um against
112,770 um in release 1.0 (5%), with either order of the leaves.

Runs to sign-off
----------------

``lane_r2`` (the three fixes, with the old margins of 0 and 10 ps) routed with
507 hold buffers and failed sign-off on two items::

   fail slew/func/TT: 66.852 ps (at most 60), u_sum.check_end[2]$_DFF_P_/CLK; 5 of 2674 pins over
   fail cell_area_um2: 2659.7, recorded as 2787.6 (within 55.8)

with setup +9.1 ps at SS (target +15) and hold +7.7 ps at FF. The worst setup
path runs from the residue check's sum to the replay row base through two
placement buffers that drive 27 and 14 fF. The slew miss is one leaf of the
residue check's gate: its buffer stands at the branch point, 55 to 63 um from
the five end flags that it clocks, and no leaf of the same gate lies nearer.
The record items (cell area and wire length) fail because the figures changed,
and are written again once the partition is signed off.

``lane_r3`` repaired setup to 18 ps and hold to 9 ps and gave that leaf two
repeaters. Setup came to +35.1 ps and hold to +6.1 ps, with 488 hold buffers,
and clock-pin slew passed, but the repeaters brought the five flags late::

   fail port_skew/func/SS/core_clk: 0.062533 ns (at most 0.0444), u_sum.check_end[2]$_DFF_P_/CLK at 0.3929, mean 0.3303; 5 of 2674 port registers over

``lane_r4`` moves such a leaf buffer to its registers instead
(``clock_leaves_move_far``), so the long wire is on its input, driven from the
tree above. Two leaf buffers moved, by 35.4 and 76.5 um. Sign-off passed every
check but ``record``, whose figures changed (setup +40.3 ps at SS, hold +9.0 ps
at FF, 17,623 cells, 2,657.7 um2, 58.5 mW). This run was built at 6 threads,
beside the tile's run.

``lane_r5`` adds the scan outputs' buffers placed at their ports
(``spmv_lane_views.rst``) and is built at 8 threads, as ``make signoff`` builds.
Sign-off again passed every check but ``record``, with setup +38.1 ps, but hold
at FF came to +1.0 ps against the target of +5 ps::

   Startpoint: u_queue.gen_entry[4].data[104]$_DFF_P_
   Endpoint: u_replay.replay_group[6]$_DFF_P_
     0.1739 ^ u_queue.gen_entry[4].data[104]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.2195 v u_replay.replay_group[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     0.2192 ^ u_replay.replay_group[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0010   slack (MET)

This is a chain's last shift path. Each chain keeps its last flop, so the leaves
run from the latest to the earliest and the chain then steps up to the last
flop's leaf, here 45 ps later. Hold repair met it on the global-route estimate
with 9 ps, and the extracted clock wires took 8 ps of it. Such a step, one for
each chain, is where the issue's lock-up element belongs: a latch on the
launching leaf's clock, which gives the path half a cycle.

``lane_r6`` threads each chain latest leaf first from end to end, so its scan
input feeds the latest leaf and its last flop lies in the earliest: 475 leaf
crossings, none uphill. Sign-off again passed every check but ``record``, with
setup +37.3 ps and hold +3.3 ps at FF, now on a functional path whose capture
clock is 53 ps later than its launch (``u_sum.tag_delay[2][11]`` to
``u_sum.stage_tag[11]``). The flow met it with its 9 ps margin on the
global-route estimate, and extraction took 5.7 ps of it, as it took 8 ps in
``lane_r5``. The hold margin is therefore 13 ps, the 5 ps target and the largest
step seen (``lane_r7``).

``lane_r7`` did not bear that out. The flow's final report read hold +3.0 ps at
FF, and sign-off failed clock-pin slew on the same residue-check leaf as
``lane_r2``, now with its buffer moved::

   fail slew/func/TT: 64.549 ps (at most 60), u_sum.check_end[1]$_DFF_P_/CLK; 3 of 2674 pins over

Both misses point at the clock wires: the tree is built and judged on M5's
resistance, as the plan sets, but the partition's router may take clock nets on
M2 and M3, where the leaf wires are slower and the leaves' arrivals move by more
than the hold margin on paths whose clocks are 50 ps apart. The tile routes its
clock nets on M4 to M7 for that reason; the partition does not yet. That is the
next change, judged at the clock tree and after routing, before the margin is
raised again. Until then the hold target stands in ``signoff/pending`` with the
best figure, +9.0 ps of ``lane_r4``.

.. list-table:: Hold buffers of the routed partition by class (``flow/spmv_lane/hold_report.tcl``)
   :header-rows: 1

   * - Class
     - release 1.0
     - ``lane_r2``
     - ``lane_r3``
     - ``lane_r4``
     - ``lane_r5``
     - ``lane_r6``
   * - scan shift
     - 1,493
     - 103
     - 95
     - 93
     - 154
     - 87
   * - partition inputs
     - 136
     - 115
     - 103
     - 108
     - 113
     - 108
   * - partition outputs
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - SRAM inputs
     - 296
     - 69
     - 68
     - 68
     - 75
     - 73
   * - register to register
     - 517
     - 220
     - 222
     - 222
     - 257
     - 259
   * - all
     - 2,442
     - 507
     - 488
     - 491
     - 599
     - 527

Release 1.0's column comes from its partition rebuilt from ``d93d25e`` at
8 threads, which gave the release's 19,573 cells and 2,787.6 um2 of cell area.
``lane_r4`` holds 419 HB4xp67 delay cells and 72 BUFx2.

.. list-table:: Release 1.0 against ``lane_r4``, ``lane_r5`` and ``lane_r6`` (sign-off figures)
   :header-rows: 1

   * - Figure
     - release 1.0
     - ``lane_r4``
     - ``lane_r5``
     - ``lane_r6``
   * - cells
     - 19,573
     - 17,623
     - 17,745
     - 17,675
   * - cell area
     - 2,787.6 um2
     - 2,657.7 um2
     - 2,670.3 um2
     - 2,663.8 um2
   * - power (estimate)
     - 58.7 mW
     - 58.5 mW
     - 58.5 mW
     - 58.6 mW
   * - setup at SS
     - +17.8 ps
     - +40.3 ps
     - +38.1 ps
     - +37.3 ps
   * - hold at FF
     - +6.3 ps
     - +9.0 ps
     - +1.0 ps
     - +3.3 ps
   * - wire length
     - 112,770 um
     - 118,620 um
     - 118,220 um
     - 118,720 um
