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
