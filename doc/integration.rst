Integration notes
=================

``spmv_tile`` is a hard macro of 276.912 x 276.912 um in the ASAP7 kit. It takes
512-bit lane-group beats from the mesh stop on its south edge, returns finished
rows on a 256-bit link beside them, and has a register port on its own 250 MHz
clock on its west edge. Inside, four placements of one hardened partition
(``spmv_lane``, instances ``u_lane0`` to ``u_lane3``) stand side by side above a
band of top-level logic and eight accumulator banks. The chip carries 16 tiles.
The behaviour at the ports is specified in the interface specification, and the
floorplan and its derivations in the design plan. This document gives what the
chip needs to place, connect, power and time the tile.

Figures name the run record in ``runs/`` that they come from. Figures that rest on
the kit's SRAM views, which are abstract and have a typical corner only, are
estimates. Release 1.0 (commit ``da520c1``, ``runs/release_1.0.rst``) gives
SIGNOFF PASS with the release bars at both levels and for the late-change ECO at
both levels, built by ``make signoff`` from a clean checkout. Its register port
can perform an access that a management reset cut (``runs/spmv_tile_csr_mend.rst``).
The mended RTL is laid out again, and the mended tile is not yet signed off, so
the tile figures below are release 1.0's unless they name a build.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
   * - Fabric input link
     - ``fab_in_valid``, ``fab_in_ready``, ``fab_in_data[511:0]``
     - core_clk
     - south
   * - Fabric result link
     - ``fab_out_valid``, ``fab_out_ready``, ``fab_out_data[255:0]``
     - core_clk
     - south
   * - Register port
     - ``csr_req``, ``csr_ack``, ``csr_write``, ``csr_addr[5:0]``,
       ``csr_wdata[31:0]``, ``csr_rdata[31:0]``
     - mgmt_clk
     - west
   * - Clocks
     - ``core_clk``, ``mgmt_clk``
     - --
     - east, west
   * - Resets
     - ``core_rst_n``, ``mgmt_rst_n``
     - asynchronous assertion
     - east, west
   * - Test
     - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - core_clk (chains 0 to 7), mgmt_clk (chain 8)
     - east (chains 0 to 7), west (chain 8)
   * - Supplies
     - ``VDD``, ``VSS``
     - --
     - M9 straps over the whole tile

Both fabric links are valid/ready links whose ready and valid outputs come
straight from registers. The register port is a four-phase request/acknowledge
handshake. The beat formats, the register map and the rules of both protocols are
in the interface specification (sections Fabric input beat, Result link and
Register port). ``fab_out_data`` bits 62, 126, 190 and 254 are reserved and driven
0, and unused ``csr_wdata`` bits are ignored.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Drives
   * - ``core_clk``
     - 888 ps (1.126 GHz)
     - 10 ns
     - fabric links, partitions, accumulator, register file
   * - ``mgmt_clk``
     - 4 ns (250 MHz)
     - 10 ns
     - register port front end

The two clocks are asynchronous to each other and need no phase relation. Each
reset is asserted asynchronously and released through a synchronizer in its own
domain, so it needs no timing relation to either clock beyond the wire bound given
under Timing at the tile ports. While a domain is in reset none of its ports
accepts a transfer.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clocks that must run
     - Clears
   * - ``core_rst_n``
     - 24 core_clk cycles
     - ``core_clk`` and ``mgmt_clk``
     - every core_clk register, not the SRAM contents
   * - ``mgmt_rst_n``
     - 4 mgmt_clk cycles
     - ``mgmt_clk``
     - the register port front end

After ``core_rst_n`` rises, ``fab_in_ready`` rises within 12 core_clk cycles. A
matrix in progress is lost, so the next stream starts with the first block of
every row and loads the x banks again. What each reset does alone and in
mid-transfer is given in the interface specification, section Clocks and resets.

Scan
----

Full scan is inserted by the flow. In shift mode ``scan_en`` and ``scan_mode`` are
held at 1, and in functional mode both are held at 0. ``scan_mode`` also holds the
asynchronous clear of the two reset synchronizers off, and these four flip-flops
are not on a chain. Chains invert data where the scan flip-flop has only an
inverting output, so a pattern must be compared against each chain's polarity.

.. list-table:: Chains of the handed-off netlist (``runs/spmv_tile_route3.rst``)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Inverting
   * - 0, 1, 4, 6
     - core_clk
     - 1,945
     - yes
   * - 2, 5
     - core_clk
     - 1,946
     - no
   * - 3
     - core_clk
     - 1,949
     - yes
   * - 7
     - core_clk
     - 1,950
     - no
   * - 8
     - mgmt_clk
     - 53
     - yes

Each core chain holds the top's own segment
of 609 or 610 flip-flops and chain k of each partition (334 or 335 flip-flops).
The top's segment follows chain k of ``u_lane3`` (design plan, section Test),
from ``u_lane0`` through ``u_lane3`` and then the top, so that the partitions'
scan inputs stay as the RTL has them.

Outline and pins
----------------

The tile is 276.912 um square with its origin at the lower left corner. It routes
signals on M1 to M7, and M8 and M9 carry the power mesh that the bumps feed, so no
chip-level signal crosses the tile. Signal pins are 0.192 um deep on the die edge.
The pin positions below are those of the routed tile of
``runs/spmv_tile_route3.rst``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch
     - Pins, in order
     - Span
   * - south
     - M5
     - 0.192 um
     - ``fab_in_valid``, ``fab_in_ready``, ``fab_in_data[0]`` to ``[127]``,
       under ``u_lane0``
     - x = 44.748 to 69.516 um
   * - south
     - M5
     - 0.192 um
     - ``fab_in_data[128]`` to ``[255]``, under ``u_lane1``
     - x = 81.804 to 106.188 um
   * - south
     - M5
     - 0.144 um
     - ``fab_out_valid``, ``fab_out_ready``, ``fab_out_data[0]`` to ``[255]``,
       under the gap between ``u_lane1`` and ``u_lane2``
     - x = 120.012 to 157.020 um
   * - south
     - M5
     - 0.192 um
     - ``fab_in_data[256]`` to ``[383]``, under ``u_lane2``
     - x = 170.796 to 195.180 um
   * - south
     - M5
     - 0.192 um
     - ``fab_in_data[384]`` to ``[511]``, under ``u_lane3``
     - x = 207.468 to 231.852 um
   * - west
     - M4
     - 0.384 um
     - ``mgmt_rst_n``, ``mgmt_clk``, ``csr_req``, ``csr_ack``, ``csr_write``,
       ``csr_addr``, ``csr_wdata``, ``csr_rdata``, ``scan_in[8]``, ``scan_out[8]``,
       from south to north
     - y = 17.052 to 46.236 um
   * - east
     - M4
     - 0.384 um
     - ``core_rst_n``, ``core_clk``, ``scan_en``, ``scan_mode``, ``scan_in[0]`` to
       ``[7]``, ``scan_out[0]`` to ``[7]``, from south to north
     - y = 27.996 to 35.292 um

The south edge order is the mesh stop's, and the full list is written by
``make handoff`` (see Hand-off files). The north edge has no pins.

.. list-table:: Partition placements (``runs/spmv_tile_route3.rst``)
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Port edge faces
   * - ``u_lane0``
     - 14.832, 63.264
     - R0
     - west spine, to its east
   * - ``u_lane1``
     - 81.624, 63.264
     - MY
     - west spine, to its west
   * - ``u_lane2``
     - 140.496, 63.264
     - R0
     - east spine, to its east
   * - ``u_lane3``
     - 207.288, 63.264
     - MY
     - east spine, to its west

Each partition is 54.864 x 211.680 um. The spines are 11.928 um wide and the gap
between ``u_lane1`` and ``u_lane2`` is 4.008 um.

Power
-----

The tile's supply pins are the straps of its M9 mesh. M8 (horizontal) and M9
(vertical) straps are 1.5 um wide at a pitch of 5 um for each rail, with VDD
centred at -0.5 + 5k um and VSS 2.5 um further, so VSS runs next to the south and
west edges. Below the mesh, M7 straps of 0.544 um at 10.8 um pitch join the
partitions' M6 supply pins, and M5 and M6 straps feed the band and the channels.
The chip's bumps land directly on the mesh.

.. list-table:: Bumps assumed by the drop analysis
   :header-rows: 1

   * - Rail
     - Array
     - First pad centre (um)
     - Pads
     - Source points
   * - VDD
     - 50 um square pitch
     - 13, 13
     - 36 (6 x 6)
     - 324
   * - VSS
     - 50 um square pitch
     - 38, 38
     - 25 (5 x 5)
     - 225

Pads are 16 um square. Three M9 straps of the pad's rail lie under every pad, and
each takes a source point at the pad centre's y and 6 um either side of it. The
points are listed in ``flow/spmv_tile/power_sources.toml``. A bump pattern with
fewer or farther pads than this is not covered by the figures below.

The static drop limit of 3% of 0.63 V is shared between the levels because their
drops add.

.. list-table:: Static IR drop at SS, estimates with the specification's SRAM powers
   :header-rows: 1

   * - Level
     - Share
     - Limit
     - Measured
     - Record
   * - partition
     - 1%
     - 6.3 mV
     - 3.05 mV (0.48%)
     - ``runs/spmv_lane_route.rst``
   * - top
     - 2%
     - 12.6 mV
     - VDD 1.64%, VSS 1.56%, worst 10.4 mV at the east spine's foot repeaters
     - ``runs/release_1.0.rst``

The SRAM powers at 1.125 GHz are 1.0 mW for each 256x32 bank, 1.4 mW for each
128x64 replay buffer and 1.8 mW for each 256x64 accumulator bank, 57.6 mW for the
48 macros. The tile draws 289.7 mW at SS, most of it in the partitions and the
banks (estimate, ``runs/release_1.0.rst``). One partition draws 58.7 mW
in its own sign-off (estimate, ``runs/spmv_lane_signoff.txt``).

Partition budget
----------------

The partition is signed off once, against one constraint set, and used in four
placements. Its budget counts from the mean clock arrival at its registers. Every
partition port meets a spine register of the top a few microns away, and the
budget allows one repeater between the two.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, max / min
     - Output delay, max / min
     - Driver, load
   * - every port but the clock
     - func
     - 150 / 25 ps
     - 150 / -15 ps
     - BUFx4, 2 fF
   * - ``scan_in``, ``scan_out``
     - shift
     - 3,000 / 25 ps
     - 3,000 / -15 ps
     - BUFx4, 2 fF
   * - every other port
     - shift
     - 150 / 25 ps
     - 150 / -15 ps
     - BUFx4, 2 fF

A maximum of 150 ps covers the spine register's clock-to-output and one repeater
at SS (about 135 ps) on inputs, and one repeater and the setup time (about 60 ps)
on outputs. The minimums are the register's clock-to-output (34 ps) and hold
(7 ps) at FF, with 6 ps more for flat timing. The partition's port registers sit
at a mean clock latency of 300.1 ps at SS, 223.8 ps at TT and 178.1 ps at FF from
its clock pin, taken without a driver and with 28, 22 and 16 ps of slew at the
pin (``runs/spmv_tile_reset_fall.rst``).

The four placements hold the budget in the same way. Each port edge faces a
spine, and the spine registers stand beside the partition pins in the spine's bit
order, which the R0 and MY copies both see from south to north. Each partition's
clock pin is driven through two BUFx12f of its own, fed from the tree net that
brings the partition's port registers to the arrival of its spine registers at
both corners, the second beside the pin. At the clock stage of ``tile_r9`` the
spine registers stood -24.7 to +5.8 ps from the partitions' port registers at
SS and -24.0 to +2.4 ps at FF (placement parasitics,
``runs/spmv_tile_reset_fall.rst``). Partition 0 is the outlier at both corners:
no tree net gave it a nearer arrival.

Flat timing across both levels on ``tile_r9`` reads setup +4.1 ps at SS and
hold +6.1 ps at FF with the frozen partition, and the same with its ECO
(``runs/spmv_tile_reset_fall.rst``).

The partition's timing views carry its own OCV. Each input's setup and hold
margins are timed with the derates, at an input slew of 8 ps at FF, 12 ps at TT
and 17 ps at SS, and each output has two clock-to-output arcs, early and late,
told apart by ``sdf_cond`` (``"early"`` and ``"late"``), each timed with the
derates at a 2 fF load outside and written divided by the 5% OCV that a level
above applies to every cell (0.95 early, 1.05 late), so that the derate gives
the timed figure back. A tool that times a level above on these views must
therefore apply exactly the specification's 5% to the ``spmv_lane`` cell, as
the tile's constraints do to every cell, and none to its checks, and must take
the smaller of the two arcs for minimum paths and the larger for maximum paths,
as OpenSTA does. ``write_timing_model`` alone writes plain arcs,
and a top that derated them read 15 ps more hold slack than the netlist on the
partition's outputs at FF, and 9 to 10 ps into it (``runs/spmv_lane_views.rst``).
``scripts/view_check.sh`` times every partition pin of the tile on the views and
on the netlists at SS and FF, and fails where the worst setup or hold slack
through a pin differs by more than 2 ps.

Timing at the tile ports
------------------------

Tile port delays count from the mean clock arrival at the tile's own registers,
as the partition's do. The chip must therefore clock the mesh stop's registers at
that arrival, which is 526.2 ps after ``core_clk`` at SS on the routed tile
(``runs/spmv_tile_route3.rst``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, max / min
     - Output delay, max / min
     - Driver, load
   * - ``fab_*``
     - func, shift
     - 356 / 0 ps
     - 356 / 0 ps
     - BUFx2, 3 fF
   * - ``csr_*``
     - func, shift
     - 2,000 / 0 ps
     - 2,000 / 0 ps
     - BUFx2, 10 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - func
     - 356 / 0 ps
     - 356 / 0 ps
     - BUFx2, 10 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - func
     - 2,000 / 0 ps
     - 2,000 / 0 ps
     - BUFx2, 10 fF
   * - ``scan_in``, ``scan_out``
     - shift
     - 3,000 / 0 ps
     - 3,000 / 0 ps
     - BUFx2, 10 fF

Inputs are driven by a BUFx2 and outputs loaded as listed.
``core_rst_n`` must reach its synchronizer within 888 ps and ``mgmt_rst_n``
within 4 ns, with no hold check. The register port's crossings are bounded at
888 ps inside the tile. Setup uncertainty is 27 ps and hold uncertainty 8 ps on
both clocks, with 5% on-chip variation on cells and nets.

.. list-table:: Port timing on the release tile (``runs/release_1.0.rst``)
   :header-rows: 1

   * - Item
     - Result
   * - Register port
     - met
   * - Fabric ports
     - met; not reported one by one; the tile's worst setup path is +1.2 ps at SS
   * - Hold
     - met; +3.7 ps at FF
   * - Port registers from the mean arrival
     - 36.4 ps at SS and 34.2 ps at FF against 44.4 ps, 0 of 823 registers over

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Measured
     - Record
   * - Sustained rate, rows of 16 to 32 nonzeros, groups formed as drawn
     - 0.5 nonzeros per multiplier and cycle
     - 0.630 (10.09 a cycle on 16 multipliers; 0.622 and 0.628 on two more
       seeds), estimate
     - ``runs/spmv_tile_rate.rst``
   * - Row latency at the tile, row-end beat to result beat, single-block rows
     - at most 19 cycles
     - 18 cycles
     - ``runs/spmv_lane_signoff.txt``

Hand-off files
--------------

``make handoff`` writes the hand-off into ``build/handoff`` from the final
databases of both levels. It checks that every input exists, that the tile GDS
holds the partition's full layout in all four placements, the same as the
partition's own GDS, that the partition's LEF holds its pins in the order of
its pin list, and that every SDC stands alone and times its layout as the
project's constraints do. It fails on a missing input or on any of these checks.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``spmv_tile.gds``
     - Tile layout with the four partitions merged
   * - ``spmv_lane.lef``
     - Partition abstract
   * - ``spmv_lane_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Partition timing views at SS, TT and FF
   * - ``spmv_tile.v``, ``spmv_lane.v``
     - Final netlists of each level
   * - ``spmv_tile_slow.spef``, ``_fast.spef``
     - Tile parasitics at SS and FF
   * - ``spmv_lane_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Partition parasitics at SS, TT and FF
   * - ``constraints/spmv_lane/``
     - Partition SDC by mode and corner: ``func_slow.sdc``, ``func_typ.sdc``,
       ``func_fast.sdc``, ``shift_slow.sdc``, ``shift_typ.sdc``, ``shift_fast.sdc``
   * - ``constraints/spmv_tile/``
     - Tile SDC by mode at SS and FF: ``func_slow.sdc``, ``func_fast.sdc``,
       ``shift_slow.sdc``, ``shift_fast.sdc``
   * - ``spmv_lane_budget.txt``
     - Partition clocks, port-register latency by corner, and the budget of
       every port by mode
   * - ``spmv_lane_pin_order.txt``
     - Partition pins on the port edge and the south edge, in order
   * - ``spmv_tile_pin_order.txt``
     - Tile pins on each edge in order, with the partition each south pin lies
       under
   * - ``MANIFEST``
     - sha256, size in bytes and path of every other file

``MANIFEST`` is written last, so a folder without it is incomplete. The files can
be checked with ``awk '{print $1 "  " $3}' MANIFEST | sha256sum -c`` in the
folder.

The partition's views come from ``HANDOFF_LANE_RESULTS``, which defaults to the
ECO partition's results folder, and its latency reports from
``HANDOFF_LANE_REPORTS``, the matching reports folder. The tile's come from
``HANDOFF_TILE_RESULTS``, which defaults to the tile on the ECO partition. The
target fails unless that tile GDS was merged with the partition's layout and the
partition's abstract holds every pin on its edge in the spine's order.

A tool reads the SDC of the mode and corner that it times, together with the
level's netlist and that corner's Liberty and SPEF. The tile needs the
partition's Liberty view of the same corner too. Each file propagates its clocks,
sources nothing, calls no procedure and gives every port delay as a number from
the edge at the clock port. Times are in ps and capacitances in fF, the ASAP7
Liberty units. The delays are those of the built layout at that corner, so a
changed clock tree needs new files.

The project's constraints count port delays from the clock pin of a register
near the mean clock arrival, which the sign-off command's SDC procedures find on
the routed tree as the SDC is read. ``scripts/handoff_sdc.tcl`` reads them so on
the final database, one mode and corner at a time, writes them with
``write_sdc`` and adds that pin's clock arrival at the corner to each delay
(the late arrival to a maximum and the early one to a minimum, subtracted on
outputs), which is how OpenSTA times a delay against a pin. It fails where
``write_sdc`` leaves out a kind of command that the constraints used, or where
the written file, read alone in a second session, gives any pin a setup or hold
slack more than 0.01 ps from that with the project's constraints.
``scripts/handoff_sdc_alone.tcl`` then fails on a handed-off file that holds a
command other than SDC, a variable, a path under ``/opt`` or a delay against a
pin. ``make -f flow/signoff.mk own-checks-broken`` runs it on an SDC made bad on purpose
(``tests/cases/handoff_sdc/``), where it must fail.

Open items
----------

The partition, the tile after its closure ECO, the partition's late-change ECO
and the tile on it each give SIGNOFF PASS with the release bars in release 1.0
(``runs/release_1.0.rst``). The partition and its ECO give SIGNOFF PASS with the
release bars on the current build too. The tile with the mended register port
(build ``tile_r9``) and the tile on the ECO partition give SIGNOFF PASS with
``--record``, and flat timing across both levels reads +4.1 ps at SS and +6.1 ps
at FF with either partition (``runs/spmv_tile_reset_fall.rst``). The hand-off is
built from the ECO databases.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - SRAM layout
     - the kit's SRAM views have no layout, so the tile GDS holds the 48 macros
       as empty cells, to be replaced by the chip's memory views
   * - SRAM timing
     - typical corner only, with a 10% derate at every corner, so every path
       through a macro is an estimate
   * - Tile parasitics at TT
     - not written, because the tile is timed at SS and FF only. The kit has one
       set of extraction rules, so every corner's SPEF is the same extraction
   * - Partition views in the tile
     - the views are written with the slew that the tile gives each partition
       clock pin (28 ps at SS), but 3,530 pin checks in the tile still differ
       from the netlist timed in place by more than 2 ps: 2 to 14 ps at SS on
       the pins other than scan, the view reading a later clock edge, and up
       to 36.8 ps on the scan pins, whose scan-in checks are scalars. The
       top's own sign-off reads the views, so flat timing remains the check of
       the boundary

