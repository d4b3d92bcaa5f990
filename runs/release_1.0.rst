Release 1.0: make signoff from a clean checkout
===============================================

This record covers the run that backs release 1.0: every level built from a
fresh clone of the repository, with an empty ``build/``, and signed off with the
release bars (``signoff run --release``) at both levels and for the late-change
ECO at both levels, followed by the own checks.

Build, from a clean checkout at ``4310fad``
--------------------------------------------

``make signoff SIGNOFF_FLAGS="--release --record"`` in a fresh clone, 8 threads
(``THREADS`` of ``flow/flow.mk``), started at 06:14. Each stage's end, from its
stamp in ``build/stamps``:

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Result
   * - ``lane-synth`` to ``lane-abstract``
     - 06:48
     - partition database, GDS and the three timing views; ``6_final.odb``
       is byte for byte the database signed off before
       (``spmv_lane_route.rst``)
   * - ``tile-synth`` to ``tile-final``
     - 08:27
     - base tile; ``3_place.odb``, ``5_route.odb`` and ``6_final.odb`` are byte
       for byte those of build ``tile_r3`` (``spmv_tile_route3.rst``)
   * - ``tile-eco``
     - 11:05
     - closure ECO, variant ``closure``, below
   * - ``eco-rtl``, ``lane-eco``, ``tile-lane-eco``
     - 11:29
     - partition ECO (``6_final.odb`` byte for byte that of ``spmv_lane_eco.rst``)
       and the closure tile on the ECO partition's views

The closure ECO ran its rounds in sequence, as ``make tile-eco`` is written:

- Clock round (``eco_clock.tcl``): its first attempt stopped in detailed routing
  with DRT-1231 on ``u_packer.g_entry[7].stored[19]/D``; the second, with that
  pin's net rerouted, routed clean. Mean arrival 525.9 ps at SS and 309.8 ps at
  FF, 823 port registers, 141 moved, 11 and 2 behind the two delay buffers,
  4 cells and 136 nets rerouted: the same counts as the round recorded in
  ``spmv_tile_closure.rst``. The routed wiring differs a little from that
  round's (267,116 vias against 267,095), which ran at an earlier flow commit
  with equivalent code; from here on the database differs from the one signed
  off before.
- Timing round (``eco.tcl``): first attempt stopped with DRT-1231 on
  ``u_acc_path1.total_sum[32]/SI``, second routed clean. 16 port registers moved,
  283 cells new, moved or resized, 2,332 nets rerouted. On its own extraction:
  setup -2.0 ps at SS, hold -0.4 ps at FF, worst spine slew 323.2 ps.
- Last round, pass 1 (``eco_touch.tcl``): four spine drivers swapped for their
  LVT twins, 11 cells and 146 nets changed; setup +0.3 ps, hold +3.5 ps, worst
  spine slew 310.4 ps.
- Last round, pass 2: ``spine_long_u_lane0_grp_data_116_`` at 310.4 ps, whose
  driver (``BUFx6f_ASAP7_75t_L``) has no faster twin, kept the database from
  counting as clean, so the pass ran; it changed no cell and no net, and its
  detailed routing still took 25 minutes of whole-die passes (a weakness listed
  below).
- Hold report: 3,457 hold buffers at the top (3,458 on the database signed off
  before).

The four sign-off runs of this invocation stopped at once with::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff`` refuses ``--record`` in a release run. The own checks had started
(SLVT share, scan shift of both levels, four-state simulation, flat timing of
the tile, the tile floorplan check: all passed) and were stopped, with the flat
timing of the partition failed for want of the partition's sign-off report.

Sign-off, in the same checkout at ``da520c1``
---------------------------------------------

``da520c1`` changes only a comment in ``flow/signoff.mk`` and a row of the
README; the content keys of all three levels' inputs (``scripts/stage_key.sh
lane``, ``tile``, ``eco``) are those of ``4310fad``. ``make signoff
SIGNOFF_FLAGS=--release THREADS=12`` in the same checkout therefore kept every
stage (``inputs unchanged since its last build, kept``) and ran the four
sign-offs with the release bars and the own checks on the databases built
above.

Verdicts::

   SIGNOFF PASS spmv_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS spmv_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_tile_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` has nothing to compare in a clone that stands alone (``there is no
../shared/lock, so nothing was compared``); it passes in this workspace, where
the same run of ``signoff/spmv_lane.toml --release`` on the builds recorded
before gave 29 passed.

Figures, from each run's ``build/signoff/NAME/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - spmv_lane
     - spmv_tile
     - spmv_lane_eco
     - spmv_tile_eco
   * - Setup slack at SS
     - +17.8 ps
     - +1.2 ps
     - +15.0 ps
     - +1.2 ps
   * - Hold slack at FF
     - +6.3 ps
     - +3.7 ps
     - +6.2 ps
     - +3.7 ps
   * - Port-register skew (SS)
     - 25.3 ps
     - 36.4 ps (34.2 ps at FF), 0 of 823 over 44.4 ps
     - 25.2 ps
     - 36.4 ps
   * - Clock-pin slew at TT
     - 50.1 ps
     - 54.6 ps, 0 of 4,932 over 60 ps
     - 51.1 ps
     - 54.6 ps
   * - Worst slew at SS
     - 245.5 ps
     - 310.4 ps (``u_spine0/lane_grp_data[116]``), limit 320 ps
     - 251.6 ps
     - 310.4 ps
   * - Static IR drop
     - VDD 0.47%, VSS 0.48%
     - VDD 1.64%, VSS 1.56%
     - VDD 0.47%, VSS 0.48%
     - VDD 1.64%, VSS 1.56%
   * - Placed cells
     - 19,573
     - 26,777
     - 19,577
     - 26,777
   * - Power (estimate)
     - 58.7 mW
     - 289.7 mW
     - 58.7 mW
     - 289.7 mW
   * - Router and deck violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

``spmv_lane_eco``'s ``frozen`` items: pins, outline and placement 0 changes;
``spmv_tile_eco``'s: pins and outline 0 changes. Each run's ``record`` check
compared its figures with ``runs/signoff.csv`` (the runs recorded before the
release) and passed.

Own checks of the same invocation::

   own-vt-lane          SLVT share 13.1% (limit 32%)            VT_SHARE PASS
   own-vt-tile          SLVT share 0.0% (limit 32%)             VT_SHARE PASS
   own-scan-lane        SCAN_SHIFT PASS: 8 chains, 702 shift cycles
   own-scan-tile        SCAN_SHIFT PASS: 9 chains, 3932 shift cycles
   own-fourstate        FOURSTATE PASS 64 core cycles after reset
   own-flat-lane        flat lane SS setup: WNS +17.8 ps; FF hold: WNS +6.3 ps   FLAT_TIMING PASS: lane
   own-flat-tile        flat tile SS setup: WNS +4.3 ps; FF hold: WNS +3.7 ps    FLAT_TIMING PASS: tile
   own-floorplan-tile   TILE FLOORPLAN CHECK PASS: 3544 items
   own-flat-tile-eco    flat tile SS setup: WNS +4.3 ps; FF hold: WNS +3.7 ps    FLAT_TIMING PASS: tile
   own checks passed
   signoff passed: both levels, the ECO at both levels and the own checks

The log's verdict and summary lines are in ``release_1.0_signoff.txt``.

Record and hand-off on the release build
----------------------------------------

After the release run, ``signoff run --record`` of ``signoff/spmv_tile.toml`` and
``signoff/spmv_tile_eco.toml`` on the same build (10 threads, own ``--out``)
wrote the release tile's figures into ``runs/signoff.csv``::

   SIGNOFF PASS spmv_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS spmv_tile_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The tile's rows changed in setup slack (0.003121 to 0.001198 ns), hold slack
(0.003512 to 0.003659 ns), cell area (4,136.55 to 4,136.45 um2), wire length
(299,776 to 299,762 um) and power (289.687 to 289.689 mW). The partition's rows
are unchanged. ``make handoff`` on the release build wrote its 23 files.

Weaknesses seen in this run
---------------------------

- The last round's second pass ran a 25-minute detailed route that changed
  nothing, because its test for a clean database counts a spine net over
  305 ps whose driver has no faster twin.
- Each ECO round's first attempt stopped with DRT-1231 on a net that the round
  did not touch, and the round ran again (each stopped attempt cost 23 to 25 minutes), as in the
  rounds recorded before.
- The closure tile's setup slack at sign-off is +1.2 ps, against +3.1 ps on the
  database built round by round before; the two differ from the clock round's
  routing on.
