Runs
====

One row for each run that decided something. Slack is at SS with 5% OCV and the
27 ps setup uncertainty, hold at FF with 8 ps. Figures that rest on the
typical-only SRAM views are estimates. The records beside this table give the
reports' own lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Date, RTL commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 2026-12-25, RTL snapshot before ``bfd3ec3``
     - partition
     - placement
     - -163.8
     - not read
     - not read
     - not run
     - not run
     - 16,363 cells at synthesis
     - ``spmv_lane_place.rst``
   * - 2026-12-25, ``bfd3ec3``
     - partition
     - placement
     - +69.3
     - 0
     - +4.9 (ideal clock)
     - not run
     - not run
     - 16,526 cells, 52.78% utilization
     - ``spmv_lane_place.rst``
   * - 2026-12-25, ``bfd3ec3``
     - partition
     - routed, GDS, views
     - +17.8
     - 0
     - +6.3
     - 0
     - 0 router, deck pass
     - 19,573 cells, 56.3% utilization, 54.864 x 211.680 um
     - ``spmv_lane_route.rst``
   * - 2026-12-25, ``f755009``, partition stand-in
     - tile
     - placement
     - -79
     - -324
     - -4.3 (ideal clock)
     - 0
     - not run
     - 19,287 cells of its own, 251.424 x 276.912 um
     - ``spmv_tile_place.rst``
   * - 2026-12-25, ``3bc79f4``, partition stand-in
     - tile
     - placement
     - -43.0
     - -117.3
     - -77.7 (ideal clock)
     - 0
     - not run
     - 276.912 um square
     - ``spmv_tile_place.rst``
   * - 2026-12-25, ``3bc79f4``, partition abstract
     - tile
     - placement
     - -4.9
     - -12.1
     - -50.6 (ideal clock, not meaningful)
     - 0
     - not run
     - 19,047 cells of its own, 276.912 um square
     - ``spmv_tile_place.rst``
   * - 2026-12-25, ``3bc79f4``, partition abstract
     - tile
     - clock tree
     - +0.9
     - 0
     - -2.3
     - not run
     - not run
     - 4,585 hold buffers added
     - ``spmv_tile_cts.rst``
   * - 2026-12-25, ``3bc79f4``, partition abstract
     - tile
     - routed, GDS
     - -55.1 (sign-off)
     - -154.6 (flow, final)
     - -12.1 (sign-off)
     - 0
     - 0 router, deck pass
     - 276.912 um square, 291.0 mW (estimate)
     - ``spmv_tile_route.rst``
   * - 2026-12-25, ``3bc79f4``
     - both, flat
     - flat timing
     - -70.8
     - -397.7
     - -12.6
     - --
     - --
     - --
     - ``flat_timing.rst``
   * - 2026-12-25, ``0c6a29e``, no scan
     - tile
     - clock tree (probe)
     - not read
     - not read
     - not read
     - not run
     - not run
     - spine registers +51 to +1 ps of the mean at SS after the balancing step
     - ``spmv_tile_clock.rst``
   * - 2026-12-25, ``0c6a29e``, flow ``67ca83a``
     - tile
     - global route (stopped)
     - +0.1 (flow, after repair)
     - not read
     - -321 (flow, before repair)
     - 0
     - not run
     - 5,366 hold buffers at the tree
     - ``spmv_tile_clock.rst``
   * - 2026-12-25, ``0c6a29e``, flow ``8a020d8``
     - tile
     - global route
     - -770.7
     - -5,350.5
     - -38.7
     - 19 gcell edges in the east spine
     - not run
     - 5,152 hold buffers at the tree, 775 at global route
     - ``spmv_tile_clock.rst``
   * - 2026-12-25, ``0c6a29e``, flow ``8a020d8``, make signoff
     - partition
     - routed, GDS, views, sign-off
     - +17.8 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0 router, deck pass
     - SIGNOFF PASS, same as the earlier build
     - ``spmv_tile_route2.rst``
   * - 2026-12-25, ``0c6a29e``, flow ``8a020d8``, make signoff
     - tile
     - routed, GDS, sign-off
     - -823.3 (sign-off)
     - -6,098 (flow, final)
     - -10.5 (sign-off)
     - 19 gcell edges in the east spine at global route
     - 0 router, deck pass
     - 31,221 cells placed, 75.1% utilization, 290.9 mW (estimate)
     - ``spmv_tile_route2.rst``
   * - 2026-12-25, ``0c6a29e``, make signoff
     - both, flat
     - flat timing
     - -823.3
     - not read
     - -10.5
     - --
     - --
     - --
     - ``spmv_tile_route2.rst``
   * - 2026-12-25, ``0c6a29e``, flow ``07cfb9d``
     - tile
     - global route (stopped)
     - -797.6
     - -3,942.4
     - -35.9
     - east spine overflow
     - not run
     - slew repaired after hold repair
     - ``spmv_tile_route2.rst``
   * - 2026-12-25, ``0c6a29e``, flow ``8616529``, build ``tile_r3``
     - tile
     - global route
     - -2.8
     - -3.7
     - -2.8
     - 0 (no spine edge over)
     - not run
     - 3,232 hold buffers
     - ``spmv_tile_route3.rst``
   * - 2026-12-25, ``0c6a29e``, flow ``8616529``, build ``tile_r3``
     - tile
     - detailed route (flow extraction)
     - -7.9
     - -54.8
     - -2.9
     - 0
     - 0 router
     - 26,524 cells placed, 75% utilization
     - ``spmv_tile_route3.rst``
   * - 2026-12-25, ``0c6a29e``, flow ``8616529``, build ``tile_r3``
     - tile
     - ECO round 1, rerouted (flow extraction)
     - -4.8
     - -8.4
     - -6.6
     - 0
     - 0 router
     - 10 resized, 23 cells added
     - ``spmv_tile_route3.rst``
   * - 2026-12-25, ``0c6a29e``, flow ``78d8968``, build ``tile_r3``
     - tile
     - whole sign-off of the base run
     - -7.9 (sign-off)
     - -51.5
     - -2.9 (sign-off)
     - 0
     - 0 router, deck pass
     - 26,524 cells placed, 289.6 mW (estimate)
     - ``spmv_tile_route3.rst``
   * - 2026-12-25, ``0c6a29e``, flow ``78d8968``, build ``tile_r3``
     - both, flat
     - flat timing
     - -7.9
     - not read
     - -11.2
     - --
     - --
     - --
     - ``flat_timing.rst``
   * - 2026-12-25, ``0c6a29e``, flow ``78d8968``, build ``tile_r3``
     - tile
     - ECO stage, corrected (stopped, DRT-1231)
     - -7.9 (before)
     - -54.8 (before)
     - -2.9 (before)
     - --
     - not finished
     - 119 nets changed
     - ``spmv_tile_route3.rst``
   * - 2026-12-25, patched RTL, ECO on ``bfd3ec3`` partition
     - partition ECO
     - routed, GDS, views, sign-off
     - +15.0 (sign-off)
     - 0
     - +6.2 (sign-off)
     - --
     - 0 router, deck pass
     - 4 cells added, 1 resized
     - ``spmv_lane_eco.rst``
   * - 2026-12-26, patched RTL, ECO on ``bfd3ec3`` partition
     - partition ECO
     - whole sign-off of ``signoff/spmv_lane_eco.toml``
     - +15.0 (sign-off)
     - 0
     - +6.2 (sign-off)
     - --
     - 0 router, deck pass
     - SIGNOFF PASS, 30 checks
     - ``spmv_lane_eco.rst``
   * - 2026-12-26, ``0c6a29e``, flow ``ae5109b``, build ``tile_r3``
     - tile
     - closure ECO, clock round
     - -14.3 (after)
     - -218.4 (after)
     - -30.9 (after)
     - --
     - 0 router
     - 4 cells added, 141 port registers moved, 13 behind delay buffers
     - ``spmv_tile_closure.rst``
   * - 2026-12-26, ``0c6a29e``, flow ``b3362bb``, build ``tile_r3``
     - tile
     - closure ECO, first timing round, whole sign-off
     - +2.5 (sign-off)
     - 0
     - +1.6 (sign-off)
     - --
     - 0 router; 1 overlap, 1 short, ACTIVE.S.2A (2)
     - slack and clocks pass; electrical, placement, lvs, drc fail
     - ``spmv_tile_closure.rst``
   * - 2026-12-26, ``0c6a29e``, flow ``b3362bb``, build ``tile_r3``
     - both, flat
     - flat timing on the first timing round
     - +2.5
     - 0
     - -6.3
     - --
     - --
     - 2 endpoints into ``u_lane2``
     - ``spmv_tile_closure.rst``
   * - 2026-12-26, ``0c6a29e``, flow ``5362333``, build ``tile_r3``
     - tile
     - closure ECO, second and third timing rounds
     - -105.9 (flow)
     - -206.3
     - -0.2 (flow)
     - --
     - 0 router
     - a delay cell taken as a wire buffer
     - ``spmv_tile_closure.rst``
   * - 2026-12-26, ``0c6a29e``, flow ``d82076c``, build ``tile_r3``
     - tile
     - closure ECO, fourth timing round, whole sign-off
     - -0.43 (sign-off)
     - -0.43
     - -0.11 (sign-off)
     - --
     - 0 router; placement, lvs pass
     - slack and electrical fail (1 endpoint each, 1 slew pin)
     - ``spmv_tile_closure.rst``
   * - 2026-12-26, ``0c6a29e``, flow ``d82076c``, build ``tile_r3``
     - both, flat
     - flat timing, frozen partition and ECO partition
     - +1.1
     - 0
     - +1.1 (ECO: +0.5)
     - --
     - --
     - FLAT_TIMING PASS both
     - ``spmv_tile_closure.rst``
   * - 2026-12-26, ``0c6a29e``, flow ``b39cbde``, build ``tile_r3``
     - tile
     - closure ECO, last round (two passes), whole sign-off
     - +3.1 (sign-off)
     - 0
     - +3.5 (sign-off)
     - --
     - 0 router, deck pass
     - SIGNOFF PASS, 29 checks; 26,778 cells, 289.7 mW (estimate)
     - ``spmv_tile_closure.rst``
   * - 2026-12-26, ``0c6a29e``, flow ``b39cbde``, build ``tile_r3``
     - both, flat
     - flat timing, frozen partition and ECO partition
     - +3.1
     - 0
     - +3.5 (ECO: +3.5)
     - --
     - --
     - FLAT_TIMING PASS both
     - ``spmv_tile_closure.rst``
   * - 2026-12-26, ``0c6a29e``, flow ``4310fad`` (release ``da520c1``), clean checkout
     - both, ECO at both
     - ``make signoff``, release bars: every level built from a fresh clone, four sign-offs
     - partition +17.8, tile +1.2 (sign-off)
     - 0
     - partition +6.3, tile +3.7 (sign-off)
     - --
     - 0 router, deck pass
     - SIGNOFF PASS: spmv_lane 28, spmv_tile 29, spmv_lane_eco 29, spmv_tile_eco 30 checks; 26,777 cells, 3,457 hold buffers, 289.7 mW (estimate)
     - ``release_1.0.rst``
   * - 2026-12-26, ``0c6a29e``, release ``da520c1``, clean checkout
     - both, flat
     - flat timing, frozen partition and ECO partition (own checks of the release run)
     - +4.3
     - 0
     - +3.7 (ECO: +3.7)
     - --
     - --
     - FLAT_TIMING PASS both
     - ``release_1.0.rst``
   * - 2026-12-26, ``0c6a29e``, flow at ``d9bdc53`` less the last fixes, build ``lane_pos``
     - partition
     - clock tree: chains threaded by leaf in chain order, delay cells barred
     - not read
     - --
     - --
     - --
     - --
     - 1,004 hold buffers at the clock tree (stage judged)
     - ``spmv_lane_hold.rst``
   * - 2026-12-26, ``0c6a29e``, build ``lane_try``
     - partition
     - clock tree: chains threaded latest leaf first
     - +9.0 (placement)
     - 0
     - +9.5 (placement)
     - --
     - --
     - 904 hold buffers at the clock tree
     - ``spmv_lane_hold.rst``
   * - 2026-12-26, ``0c6a29e``, build ``lane_r2``
     - partition
     - sign-off: chains by leaf, delay cells free, margins 0 and 10 ps
     - +9.1 (sign-off)
     - 0
     - +7.7 (sign-off)
     - --
     - 0 router, deck pass
     - SIGNOFF FAIL: clock-pin slew 66.9 ps at TT (5 pins), record; 507 hold buffers, 2,659.7 um2
     - ``spmv_lane_hold.rst``
   * - 2026-12-26, ``0c6a29e``, build ``lane_r3``
     - partition
     - sign-off: margins 18 and 9 ps, repeaters on the far leaf
     - +35.1 (sign-off)
     - 0
     - +6.1 (sign-off)
     - --
     - 0 router, deck pass
     - SIGNOFF FAIL: port-register skew 62.5 ps at SS (5 registers), record; 488 hold buffers, 2,658.0 um2
     - ``spmv_lane_hold.rst``
   * - 2026-12-26, ``0c6a29e``, flow ``d9bdc53`` less the scan-out buffer at the port, build ``lane_r4``
     - partition
     - sign-off: far leaf buffer moved to its registers
     - +40.3 (sign-off)
     - 0
     - +9.0 (sign-off)
     - --
     - 0 router, deck pass
     - every check passes but record (figures changed); 491 hold buffers, 17,623 cells, 2,657.7 um2, 58.5 mW (estimate)
     - ``spmv_lane_hold.rst``
   * - 2026-12-26, ``0c6a29e``, flow ``8740481``, build ``tile_r4`` on ``lane_r3``
     - tile
     - global route: chains threaded latest leaf first
     - --
     - --
     - --
     - 1,198 edges (M2 752, M6 446), GRT-0116
     - --
     - stopped at global route
     - ``spmv_tile_clock2.rst``
   * - 2026-12-27, ``0c6a29e``, flow ``224ac48``, build ``tile_r4b`` on ``lane_r3``
     - tile
     - global route: chains in course order
     - -222.7 before repair, met by repair
     - --
     - --
     - 0
     - --
     - stopped at detailed placement after the repair (DPL-0033, two spine repeaters upsized); 1,036 hold buffers at the clock stage
     - ``spmv_tile_clock2.rst``
   * - 2026-12-27, ``0c6a29e``, flow ``faeb567``, build ``lane_r5`` (chains 1 to 7 in course order)
     - partition
     - sign-off: scan outputs' buffers at their ports
     - +38.1 (sign-off)
     - 0
     - +1.0 (sign-off)
     - --
     - 0 router, deck pass
     - every check passes but record; hold target +5 ps missed on a chain's step into its last flop; 599 hold buffers
     - ``spmv_lane_hold.rst``
   * - 2026-12-27, ``0c6a29e``, flow ``6d78eae``, build ``lane_r6``
     - partition
     - sign-off: chains latest leaf first from end to end
     - +37.3 (sign-off)
     - 0
     - +3.3 (sign-off)
     - --
     - 0 router, deck pass
     - every check passes but record; hold target missed by 1.7 ps on a register path; 527 hold buffers, 17,675 cells, 2,663.8 um2, 58.6 mW (estimate)
     - ``spmv_lane_hold.rst``
   * - 2026-12-27, ``0c6a29e``, flow ``3c8d99f``, build ``lane_r7``
     - partition
     - sign-off: hold margin 13 ps
     - +35.9 (flow's final report)
     - 0
     - +3.0 (flow's final report)
     - --
     - --
     - SIGNOFF FAIL: clock-pin slew 64.5 ps at TT (3 pins of the residue check's leaf), record
     - ``spmv_lane_hold.rst``
   * - 2026-12-27, ``0c6a29e``, flow ``2f642c7`` (release 1.0's partition steps)
     - partition
     - sign-off with the release bars
     - +17.8 (sign-off)
     - 0
     - +6.3 (sign-off)
     - --
     - 0 router, deck pass
     - SIGNOFF PASS, 29 checks, after a ``--record`` run (bench rate of the new workload); 2,787.6 um2, the release 1.0 database
     - ``spmv_tile_csr_mend.rst``
   * - 2026-12-27, ``0c6a29e`` with the ECO patch, flow ``2f642c7``
     - partition ECO
     - sign-off with the release bars
     - +15.0 (sign-off)
     - 0
     - +6.2 (sign-off)
     - --
     - 0 router, deck pass
     - SIGNOFF PASS, 30 checks, after a ``--record`` run
     - ``spmv_tile_csr_mend.rst``
   * - 2026-12-27, ``736deb4`` (register-port mend), flow ``e73536a``, build ``tile_r5``
     - tile
     - global route, stopped in hold repair (RSZ-3009)
     - +0.018 ns after repair
     - not read
     - -61.7 at global route, before repair
     - 0
     - --
     - clock stage: 45 port registers over 44.4 ps at SS and 237 at FF, clock-pin slew up to 98.4 ps; partition clock wires on one trunk net moved every register 56 ps later
     - ``spmv_tile_csr_mend.rst``
   * - 2026-12-27, ``736deb4``, flow ``abd297d``, build ``tile_r6``
     - tile
     - sign-off of the base run, no closure ECO
     - -26.7 (sign-off)
     - -408.8
     - -46.9 (sign-off)
     - 0
     - 0 router
     - SIGNOFF FAIL: slack, clocks (port-register skew 72.8 ps at SS, clock-pin slew 131.7 ps at TT), electrical; routed tree slower than its estimate; flat -29.7 / -40.9 ps; 3,772 hold buffers
     - ``spmv_tile_csr_mend.rst``
   * - 2026-12-27, ``736deb4``, flow ``fc4e110``, build ``tile_r7`` (6 threads)
     - tile
     - final report, no closure ECO
     - -47.8 (flow's final report)
     - not read
     - -58.0 (flow's final report)
     - 0
     - 0 router
     - routed: 177 port registers over 44.4 ps at SS and 235 at FF, clock-pin slew 83.6 ps at SS, leaf buffer inputs 312.2 ps; 2,824 hold buffers; not signed off
     - ``spmv_tile_csr_mend.rst``
   * - 2026-12-27, ``736deb4``, flow ``796a27e``, build ``tile_r8``
     - tile
     - routed base run, before the closure ECO
     - -34.8 (ECO's extraction)
     - -185.2
     - -3.7
     - 0
     - 0 router
     - clock stage: leaf buffer inputs at most 88.0 ps (169.4 in ``tile_r7``); routed: 241 port registers over 44.4 ps at SS and 176 at FF, leaf buffer inputs 100.6 ps; 2,599 hold buffers
     - ``spmv_tile_csr_mend.rst``
   * - 2026-12-27, ``736deb4``, flow ``48d4158``, build ``tile_r8`` closure ECO, four last-round passes
     - tile
     - sign-off of the closure variant
     - -2.9 (sign-off)
     - -4.1
     - +3.5 (sign-off)
     - 0
     - 0 router
     - SIGNOFF FAIL: slack (3 endpoints), clocks (2 clock pins at 70.9 ps at TT); port-register skew within 44.4 ps; flat -10.5 / -0.5 ps; view check 3,539 differences, worst 31.4 ps
     - ``spmv_tile_csr_mend.rst``
   * - 2026-12-27, ``736deb4``, flow ``cbf1232``, build ``tile_r8`` closure ECO, five last-round passes
     - tile
     - sign-off of the closure variant (``--record``)
     - -3.0 (sign-off)
     - -3.0
     - +5.6 (sign-off)
     - 0
     - 0 router
     - SIGNOFF FAIL on slack alone (1 endpoint, ``digits[0]`` to a spine register); clocks, parasitics, electrical, lvs pass; layout picture ``spmv_tile_r8.png``
     - ``spmv_tile_csr_mend.rst``
   * - 2026-12-27, ``736deb4``, flow ``f319287``, build ``tile_r8`` closure ECO, six last-round passes
     - tile
     - sign-off of the closure variant and of the tile on the ECO partition (``--record``)
     - +0.4 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 router, drc passes
     - SIGNOFF PASS spmv_tile (29 checks) and spmv_tile_eco (30 checks); 4,128.6 um2, 2,814 hold buffers; flat -7.4 / -0.7 ps; view check 3,534 differences, worst 31.3 ps
     - ``spmv_tile_csr_mend.rst``
   * - 2026-12-28, ``b746ef9``, flow ``6fa3342``, build ``tile_r9``, views at the clock-pin slew, closure ECO with threshold swap
     - tile
     - sign-off of the closure variant and of the tile on the ECO partition (``--record``)
     - +4.1 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0 router, drc passes
     - SIGNOFF PASS spmv_tile (29 checks) and spmv_tile_eco (30 checks); 4,074.5 um2, 2,258 hold buffers; flat +4.1 / +6.1 ps; view check 3,530 differences, worst 36.8 ps; layout picture ``spmv_tile_r9.png``
     - ``spmv_tile_reset_fall.rst``
   * - 2026-12-28, ``ff016f5``, flow ``6fa3342``, build ``tile_r9``, clean-checkout ``make signoff SIGNOFF_FLAGS=--release``
     - both levels and the ECO at both
     - sign-off with the release bars and the own checks, every stage kept by its content key
     - +4.1 (tile sign-off)
     - 0
     - +6.1 (tile sign-off)
     - 0
     - 0 router, drc passes
     - SIGNOFF PASS spmv_lane (28 checks), spmv_tile (29), spmv_lane_eco (29), spmv_tile_eco (30), lock N/A in the clone; own checks pass but the view check (3,530 differences)
     - ``spmv_tile_reset_fall.rst``
