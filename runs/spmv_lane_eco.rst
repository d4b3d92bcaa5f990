Partition uncorrectable-row ECO
===============================

Runs of 2026-12-25 on the signed-off partition database (the ``base`` variant of
``spmv_lane``, RTL of commit ``bfd3ec3``). ``make lane-eco THREADS=4`` wrote the
ECO netlist from the frozen synthesized netlist, applied the same change to the
routed database and took it through fill, final report, GDS and the three timing
views in the ``eco`` variant. Sign-off was
``signoff run signoff/spmv_lane_eco.toml -j 4``. Slack is at SS (0.63 V, 100 C)
and FF with 5% OCV, and every path through an SRAM is an estimate on the
typical-only SRAM views.

The change
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells added
     - 4: ``eco_mismatch_mask`` (OR2, sized by repair to OR2x6, SLVT),
       ``eco_forced_mask`` (OR2x2), ``eco_forced_active`` and ``eco_first_fail``
       (AND2x2)
   * - Cells changed
     - 1: ``_21021_`` from AND3x1 to AND2x2, in its own place
   * - Cells removed or moved
     - none
   * - Input pins moved
     - 15
   * - Nets whose pins changed
     - 15: the four new nets, ``_10862_``, ``_10680_``, ``net1700``, ``_04175_``,
       ``u_check.check_fail``, ``u_check.row_failed``, ``_00052_``, and the
       changed gate's ``_04103_``, ``net1822``, ``_00006_``, ``_10677_``
   * - Nets rerouted
     - every signal net was drawn again (see below), and sign-off counts 7,143
       nets whose wiring differs from the signed-off layout

Every gate and net of the change was found under its synthesized name::

   eco: 9 nets, 15 inputs and 1 changed gate found as in the frozen netlist
   eco: 295.2 um2 free of 771.3 um2 of rows within 10 um of the 16 changed cells (window 23.4 x 33.0 um), new cells 0.35 um2

Repair buffers stand between two of the sources and the gates of the change
(``_10680_`` through ``place1702`` onto ``net1700``, ``_10678_`` through
``place1824`` onto ``net1822``), and the flag's inverted output ``_00052_`` has a
hold buffer in front of ``_14744_``. The new gates take their inputs from the unbuffered nets, and the
changed gate keeps the buffered net that it had.

Both mapping checks were seen to fail on a bad input. The netlist script, given
a frozen netlist with one input of ``_28094_`` moved to another net, stopped
before writing anything::

   eco_netlist: _28094_/D is on _10861_, not _10862_

The layout script, given a change list with a wrong function and a wrong source
net, stopped before any edit::

   Error: eco.tcl, 155 eco: the routed database does not match the frozen netlist:
     _14748_ is a AO21x1_ASAP7_75t_R, not a OA21
     _28096_/E carries _10680_, not _10862_

Routing with the other wires kept
---------------------------------

The first run destroyed only the wires of the 15 changed nets. The router then
worked on every net, over its old wires, and failed::

   Completing 90% with 406551 violations.
   Error: checkConnectivity break, net grp_data[105]
   Segmentation fault

The router's read of the database also printed many ``Error2: bp.y() >=
ep.y()`` lines, degenerate wire segments. The script had extracted parasitics
for the timing before the change in the same session, and extraction rewrites
every wire of the database as ordered paths (see the last run below), which is
the likely cause. Every signal wire is now destroyed, and the router draws the
unchanged nets again on their signed-off global-route guides. Its first
iteration left 4,349 violations, against 4,229 in the partition's own route, and
it ended with 0 after 7 iterations.

Timing through the new gates
----------------------------

With every new gate at its netlist size, the routed ECO had +4.2 ps of setup at
SS, on the same send-term path that bound the signed-off partition. The OR2 that
masks the mismatch term drives nine pins::

   2    3.1   29.2   21.3  847.6 ^ _14934_/Y (NAND2x2_ASAP7_75t_SL)
   9    7.5   62.5   59.0  906.6 ^ eco_mismatch_mask/Y (OR2x2_ASAP7_75t_R)
   1    0.7   25.2   11.1  917.7 v _21022_/Y (OAI21x1_ASAP7_75t_SL)
                               4.2   slack (MET)

``repair_timing -sequence sizeup,vt_swap`` with a 20 ps margin now runs before
legalization, with every other cell set dont_touch for that step only. It
resized only that gate::

   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   eco: eco_mismatch_mask is a OR2x6_ASAP7_75t_SL

The OR2x6 fits in the same free sites. The worst SS path then no longer runs
through the change.

Wires rewritten by extraction
-----------------------------

The second complete run passed timing, equivalence, placement, pins and
outline, but sign-off failed routing, DRC and LVS on shapes all over the
partition::

   fail rules/Min_Area/M2: 6239 in .../routing/violations.txt
   fail rules/Corner_Spacing/M3: 770 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 8947 of 'enclosure of V1 by M2 on one side : 5nm'; stock blocks have none
   fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 133.803 um

The script had extracted the routed layout and then written the database, so
the saved wires were the reordered paths, which lose the router's own segment
ends (the DEF's nets section fell from 15.5 MB to 6.4 MB). The flow's final
report writes its database before it extracts. The script now reads the
signed-off SPEF for the timing before the change and extracts only after the
database is written, and the DEF is back to the signed-off size. The frozen
check of that run also failed on its except list, which named the new cells and
the changed gate, though the placement check counts neither of them, and the
list was removed.

Results
-------

.. list-table:: Sign-off figures, signed-off partition and ECO
   :header-rows: 1

   * - Figure
     - Signed off
     - ECO
   * - Setup, functional mode, SS
     - +17.8 ps
     - +15.0 ps
   * - Hold, functional mode, SS
     - +17.3 ps
     - +13.1 ps
   * - Setup, functional mode, FF
     - +320.8 ps
     - +323.1 ps
   * - Hold, functional mode, FF
     - +6.3 ps
     - +6.2 ps
   * - Setup, shift mode, SS
     - +6,743.7 ps
     - +6,743.4 ps
   * - Placed cells
     - 19,573
     - 19,577
   * - Utilization
     - 56.28%
     - 56.29%
   * - Wire, vias
     - 112,772 um, 175,329
     - 112,825 um, 175,585
   * - Router and deck violations
     - 0, 0
     - 0, 0
   * - IR drop (estimate)
     - 3.05 mV
     - 3.05 mV

TNS is 0 in both. The worst SS setup path of the ECO is a clock-gate enable in
``u_window`` (``u_window.head_pending[3]`` to
``u_window.u_head_gate.u_icg/ENA``), which the change does not touch. Its slack
moved because every net was drawn again. The worst FF hold path is the same as
before (``u_sum.check_end[4]`` to the scan input of ``u_replay.row_base[4]``).
The abstract LEF is identical to the signed-off one, and the three Liberty views
differ in area and arc values. The whole ``make lane-eco`` took 35 minutes on 4
threads, most of it in detailed routing, and sign-off 10 minutes.

Frozen check::

   PASS  frozen       3 of 3 items passed, 45 s
   pins: 0 changes
   outline: 0 changes
   placement: 0 changes
   cells_added=4 cells_removed=0 cells_resized=1 cells_moved=0 nets_rerouted=7143

Equivalence with the ECO netlist (``equiv``) and with the patched RTL (``rtl``)
passed, 6 of 6 items each, and so did the bench with the change's directed
tests and the mutants (93.3%).

Not done or failing
-------------------

* Sign-off ended in SIGNOFF FAIL on ``record`` alone, since ``runs/signoff.csv``
  had no row for ``spmv_lane_eco``. A whole run with ``--record`` (29 checks
  passed) then wrote the row and failed ``record`` only on the pending row that
  stood for it, which is removed. No run after that has given the verdict.
* The incremental route, with only the changed nets' wires destroyed, was not
  tried again on wires that extraction has not rewritten, so every ECO run
  still reroutes the whole partition.
* The tile was not rebuilt on the ECO partition's views, so flat timing across
  both levels with the change is not checked.
