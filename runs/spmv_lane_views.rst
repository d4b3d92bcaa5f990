Partition timing views with the OCV
===================================

In release 1.0 the tile read the partition's fast view about 15 ps kinder for
hold than the netlist in place on paths from the partition's outputs, and 9 to
10 ps on paths into it (``spmv_tile_closure.rst``). The cause was found on the
partitions of builds ``lane_pos`` and ``lane_r3`` (``spmv_lane_hold.rst``),
each timed in a wrapper that instantiates the partition with its ports brought
out, BUFx4 drivers and 2 fF loads, once on its view and once on its netlist
with its SPEF, with 5% OCV on every cell. The wrapper's script and SPEF were
written for this diagnosis and are not kept.

Cause
-----

``write_timing_model`` sets the constraints' derates aside while it times the
partition, so every arc of the view is plain. At the top the derates then reach
the view's delay arcs but not its setup and hold arcs, since the constraints
derate cell delays and not checks.

- Inputs. The view's hold margin of ``grp_data[0]`` was 125.4 ps (rise) where
  the derated netlist asks 135.4 ps: the capture clock inside is late by 5%
  and the data early by 5%, which the plain margin leaves out. Setup margins
  were short in the same way, by about 10 ps.
- Outputs. On ``res_data[0]`` the view's clock-to-output is 245.0 ps plain, and
  the top's early derate made it 233.1 ps. Timed on the netlist, the early path
  arrives at 218.3 ps: the early derate also shortens the slews inside the
  partition, and the path comes to 0.90 of its plain delay, not 0.95. So the
  view was 14.8 ps late, and the top read that much more hold slack on every
  path from the partition's result registers. The late side agreed (1.05 of
  the plain delay on every output).

The wrapper's first comparison read 30 ps on the outputs: without parasitics
for the wrapper's own nets, OpenSTA did not join the partition's SPEF to them,
and the partition's clock input wire (15.6 fF, 28 ps from the pin to the root
buffer) was left out. The wrapper was given a SPEF of short nets of its own, as
the tile's SPEF gives in the tile.

Fix
---

``flow/spmv_lane/abstract.tcl`` writes the view as before and then times,
with the derates, each input's setup and hold margins (input delay 0 against
the ideal clock, uncertainty 0, at the median input slew that the placed tile
gives: 8 ps at FF and 17 ps at SS) and each output's early and late
clock-to-output at a 2 fF load. ``flow/spmv_lane/view_ocv.py`` writes the
margins over the view's and turns each clock-to-output arc into two, early and
late, shifted to those figures at that load, each divided by the derate that
the tile applies to it (0.95 early, 1.05 late). OpenSTA takes one arc between
two pins unless a condition tells them apart, so each carries its own
``sdf_cond``; neither limits the arc, and min paths take the smaller, the early
one, and max paths the larger, the late one.

A first version exempted the view from the tile's derates instead and wrote
the figures undivided. It agreed with the netlist in the same way, but
sign-off's ``sdc`` check requires the 5% OCV on every cell::

   fail derate/func: spmv_lane -early, spmv_lane -late: under 5% (depth-based derates need timing.depth_derates)

.. list-table:: View minus netlist in the wrapper, ``lane_r3``, ps (positive: the view reads more slack)
   :header-rows: 1

   * - Pins
     - Corner
     - Setup, plain view
     - Hold, plain view
     - Setup, with OCV
     - Hold, with OCV
   * - ``grp_data`` (128)
     - FF
     - +8.3 to +14.6
     - +7.9 to +11.3
     - -1.7 to +0.1
     - 0.0 to +1.6
   * - ``grp_data``
     - SS
     - +19.4 to +28.2
     - +10.7 to +17.6
     - -1.0 to +1.3
     - -1.3 to +1.9
   * - other inputs (17)
     - SS
     - up to +25.6
     - up to +16.8
     - -1.5 to 0.0
     - 0.0 to +1.9
   * - ``res_data`` (67)
     - FF
     - -2.9 to -2.8
     - +14.4 to +15.5
     - 0.0
     - 0.0
   * - ``res_data``
     - SS
     - -6.3 to -5.5
     - +28.3 to +30.0
     - 0.0
     - 0.0
   * - status outputs (6)
     - SS
     - -8.8 to -5.5
     - +19.2 to +32.4
     - -3.4 to 0.0
     - 0.0 to +2.5
   * - ``scan_out`` (8)
     - SS
     - -59.6 to -6.7
     - +27.2 to +69.1
     - -52.9 to 0.0
     - 0.0 to +39.7

The plain view is release 1.0's kind, with the wrapper's derates on its arcs;
"with OCV" is the view that ``abstract.tcl`` now writes. The remaining misses
are on outputs whose buffer stands far from the port: the scan outputs (20.8 fF
of wire inside in the worst case) and ``sts_replay`` and ``sts_row_done``. There
the view's single table, read at the load outside, and the wrapper's joined
parasitics disagree on the wire's delay. The scan outputs' buffers now stand at
their ports (``scan_drive_port``), and on build ``lane_r5`` the wrapper read the
scan outputs within 1 ps; ``sts_replay`` and ``sts_row_done`` stayed 4 to 8.5 ps
apart, since the flow's own output buffers stand away from their pins.

The check that decides is the one in the tile (``scripts/view_check.sh``), which
times every partition pin of the tile on the views and on the netlists at SS and
FF. It has not yet run on a routed tile.
