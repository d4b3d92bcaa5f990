Partition timing views with the OCV
===================================

In release 1.0 the tile read the partition's fast view about 15 ps kinder for
hold than the netlist in place on paths from the partition's outputs, and 9 to
10 ps on paths into it (``spmv_tile_closure.rst``). The cause was found on the
partition of build ``lane_pos`` (release 1.0's flow with the chains threaded by
leaf), timed in a wrapper that instantiates the partition with its ports
brought out, BUFx4 drivers and 2 fF loads, once on the fast view and once on
the netlist with its SPEF, at FF with 5% OCV.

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
late, shifted to those figures at that load. OpenSTA takes one arc between two
pins unless a condition tells them apart, so each carries its own ``sdf_cond``;
neither limits the arc, and min paths take the early one and max paths the
late one. The tile's constraints exempt the view from their derates.

.. list-table:: View minus netlist in the wrapper at FF, ps (positive: the view reads more slack)
   :header-rows: 1

   * - Pins
     - Setup, before
     - Hold, before
     - Setup, after
     - Hold, after
   * - ``grp_data`` (128)
     - +22.7 (mean)
     - -5.7 (mean)
     - -1.8 to +0.2
     - +0.1 to +1.7
   * - control inputs
     - +23 to +25
     - -5 to -6
     - -0.5 to -0.1
     - +0.3 to +0.6
   * - ``res_data`` (67)
     - -32.5 (mean)
     - +39.8 (mean)
     - -0.7 to -0.1
     - +0.1 to +0.7

The "before" columns are the plain view with the top's derates applied to it,
and with the wrapper's clock input driven ideally in both cases. The wrapper
leaves ``sts_replay`` 5 to 6 ps apart and the scan outputs up to 17 ps, where
the partition's output wire is long (7.5 and 20.8 fF) and the wrapper's own net
differs from the tile's. The check that decides is the one in the tile
(``scripts/view_check.sh``), which times every partition pin of the tile on the
views and on the netlists at SS and FF.
