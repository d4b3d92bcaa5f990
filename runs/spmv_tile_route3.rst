Tile with foot repeaters, closed spine channels and a buffered clock tree
=========================================================================

This build of the tile (``build/tile_r3``, 8 threads, RTL ``0c6a29e``, the
partition's signed-off views) took every fix below into one run, was judged at
global route, and then went through detailed routing and the new ECO stage. It
started from the synthesized netlist of the ``make signoff`` run of
``spmv_tile_route2.rst``, which the changes do not touch.

Changes
-------

- Spine nets. Every spine register's long wire runs through a BUFx6f repeater
  that the spine script fixes at the channel's foot, in the partition's pin
  order, and an output register drives its wire through a BUFx6f beside it. The
  wire between repeater and register is closed to repair (``dont_touch``), so
  no hold or repair buffer can be left driving it (``flow/spmv_tile/spine.tcl``).
- Channels. A soft placement blockage over each spine channel keeps the global
  placer's other logic (the result buffers' and the dealers') in the band at the
  foot (``flow/spmv_tile/channels.tcl``).
- Clock tree. The tree builder cuts its wires every 40 um (``CTS_BUF_DISTANCE``);
  a branch still longer than 60 um after the build gets repeaters
  (``tile_clock::repeat_long_nets``; 26 repeaters on 12 nets, the longest 131 um);
  a register moved to a nearer leaf goes only to a leaf with fewer than 24
  registers.
- Hold repair may use the kit's delay cells HB1xp67 to HB4xp67.
- ECO stage. ``make tile-eco`` repairs the routed database on its own extracted
  wires and routes it again (``flow/spmv_tile/eco.tcl``), in the flow variant
  ``eco``, from which fill, final report and GDS go on.

Global route
------------

The run's own lines::

   timing 5_1_grt: slow  setup WNS     -2.8 ps  TNS       -3.7 ps  hold WNS     17.7 ps  TNS        0.0 ps
   timing 5_1_grt: fast  setup WNS    212.3 ps  TNS        0.0 ps  hold WNS     -2.8 ps  TNS       -6.8 ps
   Total          3740176        520973           13.93%             0 /  0 /  0
   spine u_lane0 u_lane1 overflowed gcell edges 0
   spine u_lane2 u_lane3 overflowed gcell edges 0

Vertical wires that cross the cut 1 um above each spine's foot, against the
tracks in the channel (``tile_spine_route.txt``)::

   spine u_lane0 u_lane1 cut y 64.3 M3 nets 249 tracks 331
   spine u_lane0 u_lane1 cut y 64.3 M5 nets 151 tracks 248
   spine u_lane0 u_lane1 cut y 64.3 M7 nets 51 tracks 186
   spine u_lane2 u_lane3 cut y 64.3 M3 nets 248 tracks 331
   spine u_lane2 u_lane3 cut y 64.3 M5 nets 159 tracks 248
   spine u_lane2 u_lane3 cut y 64.3 M7 nets 48 tracks 186

Hold buffers by the path they sit on (``flow/spmv_tile/hold_report.tcl``), on the
routed tile of ``spmv_tile_route2.rst`` and on this run's global-route database:

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - This run, global route
   * - scan shift between neighbours
     - 2,404
     - 1,450
   * - spine to partition input
     - 0
     - 0
   * - partition output to spine
     - 731
     - 202
   * - band to spine register
     - 672
     - 96
   * - fabric inputs
     - 2,270
     - 986
   * - others
     - 2,199
     - 498
   * - all
     - 8,276
     - 3,232

Detailed route
--------------

Seven passes (7,846, 772, 479, 10, 1, 1, 0 violations), 298,936 um of wire and
266,335 vias. 26,524 placed cells (31,221 before), 75% utilization with the
macros. On the flow's own extraction (OpenRCX, the kit's rules), which gave the
same figures as sign-off's on the earlier tile (-823.3 ps and -10.5 ps)::

   timing eco_before: slow  setup WNS     -7.9 ps  TNS      -54.8 ps  hold WNS     21.9 ps  TNS        0.0 ps
   timing eco_before: fast  setup WNS    195.6 ps  TNS        0.0 ps  hold WNS     -2.9 ps  TNS      -10.5 ps

The ECO stage resized 10 cells, added one slew buffer and 22 hold buffers, and
changed 67 nets.

Sign-off of the base run
------------------------

``signoff run signoff/spmv_tile.toml -j 8 --record`` on the base run's final
database (``tile_variant = base``)::

   SIGNOFF FAIL spmv_tile (not signed off): 23 passed; failed: equiv, rtl, levels, record; open: slack, clocks, electrical
   fail setup/func/SS: -0.007908 ns (at least 0), u_acc_path0.issue[64]$_DFF_P_/QN to u_result_buffer1.tag[6]$_DFFE_PP_/D; 14 of 10974 endpoints miss, by 0.05149 ns in all
   fail hold/func/FF: -0.002924 ns (at least 0), u_packer.g_entry[3].stored[71]$_DFF_P_/QN to u_spine1/lane_reset_n$_DFF_P_/SI; 7 of 10972 endpoints miss, by 0.01055 ns in all
   fail slew/func/SS: 5 pins over; worst _32485_/A 0.7036 ns (at most 0.32), _32442_/B 0.4154 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.099411 ns (at most 0.0444), u_registers.read_data[16]$_SDFFCE_PN0P_/CLK at 0.6256, mean 0.5262; 30 of 823 port registers over
   fail port_skew/func/FF/core_clk: 0.048927 ns (at most 0.0444), u_dealer.g_group[1].boundary[50]$_DFFE_PP_/CLK at 0.3589, mean 0.31; 61 of 823 port registers over
   fail slew/func/TT: 64.606 ps (at most 60), u_dealer.g_group[2].dealt[16]$_DFF_P_/CLK; 23 of 4932 pins over

equiv and rtl passed every item and failed only on their pending rows, which
the run before this one's fixes had left and which are now removed; record
failed on its pending row in the same way after writing the tile's row to
``runs/signoff.csv``. levels failed because the partition's report in
``build/signoff/spmv_lane`` was older than the tile's RTL files; the partition's
sign-off of this session was written to another folder. Once the partition was
signed off again into that folder (SIGNOFF PASS, 29 checks), ``--only
levels,equiv`` on the same tile passed both (6 of 6 and 1 of 1). drc, lvs, routing,
crossings, ir (VDD 1.64%, VSS 1.56% against the top's 2%, worst at the east
spine's foot repeaters; 1.34% and 1.37% before), power (289.6 mW at SS,
estimate), bench, coverage, mutants and gate-level runs pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spmv_tile_route2.rst``
     - This run
   * - Setup at SS
     - -823.3 ps, 33 endpoints
     - -7.9 ps, 14 endpoints
   * - Hold at FF
     - -10.5 ps
     - -2.9 ps
   * - Slew over the limit
     - 20 pins, up to 2.38 ns
     - 5 pins, up to 0.70 ns (the ``scan_mode`` port net)
   * - Port-register skew at SS
     - 52.4 ps, 10 registers over
     - 99.4 ps, 30 registers over
   * - Clock-pin slew at TT
     - 102.8 ps, 154 pins
     - 64.6 ps, 23 pins
   * - Hold buffers
     - 8,276
     - 3,232
   * - Spine overflow at global route
     - 19 gcell edges
     - 0

Causes left
-----------

- Port-register skew grew. The repeaters on long branches made those branches
  cell-dominated, as intended, but they run later than the rest at SS, and the
  leaf balancing within 40 um could not bring every leaf back (misses of up to
  70 ps remained at the tree step). The worst registers are the register file's
  read-data registers, 99 ps after the mean at SS.
- Clock-pin slew at TT is 64.6 ps on 23 gated dealer registers, from 102.8 ps on
  154 pins; the leaf cap removed the 60-register leaf, and the rest sit on
  leaves that the tree builder made.
- ``scan_mode`` is under case analysis in the flow's constraints, so neither
  placement nor global-route repair buffers its port net, which spans the band.
- Flat timing reads the partition result registers 84 ps before their spine
  registers at FF (``runs/flat_timing.rst``).

ECO stage
---------

The first ECO version extracted the routed database in its own session before
repairing it. The extractor rewrites every wire of the database, so rerouting
only the changed nets stopped with broken connections, and the version that
then destroyed every wire and routed all again wrote a database that failed
sign-off's routing (1,936 corner-spacing faults on M2 to M4) and lvs (7 M2
shapes missing from the GDS), though its router reported 0 violations. Its
timing on the flow's extraction was -4.8 ps of setup and -6.6 ps of hold after
the full reroute. The stage now extracts in a session of its own, reroutes only
the nets whose pins changed, writes its database before extracting again, and
frees ``scan_mode`` from case analysis for its slew repair.

The corrected stage then ran once on the base run (``make tile-eco``, 8
threads). On the separate extraction it read the base run's figures again
(-7.9 ps setup at SS, -2.9 ps hold at FF), and the repair changed 119 nets. The
detailed route stopped in its third pass::

   [ERROR DRT-1231] Pin u_packer.g_entry\[7\].stored\[19\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 96 DRT-1231

The pin belongs to a net that the repair did not touch. Destroying the wires of
such nets as well and routing again is the next attempt; it was not made, so the
tile has no ECO database and its sign-off reads the base run.

Not checked
-----------

The tile was not rebuilt or signed off on the ECO partition's views. ``make
signoff`` was not run from a clean checkout with these changes; the base run's
stages were made by the flow's make targets in build ``tile_r3``.
