Tile clock stage without the clock round
========================================

Release 1.0 mended the tile's clock tree in the closure ECO's clock round,
register by register (``spmv_tile_closure.rst``). These runs move that work
into the clock stage of the base run and change what caused it: a slow net
that fed 30 leaf buffers, the fabric input registers clocked after the mean
arrival, and the scan chains crossing between leaves. They are built on the
partition of build ``lane_r3`` (``spmv_lane_hold.rst``), whose views carry the
OCV (``spmv_lane_views.rst``), from the same placed tile.

A first try on the placed tile (``tile_cts2``) built the tree without the
builder's repair of long clock nets, whose buffers stand outside the balanced
tree. The repeaters that the flow adds on long tree wires then met branches of
up to 138 um, and after the gates, subtrees, leaves and partitions were fed
again the registers' mean arrival stood at 577.7 ps at SS against 496.9 ps
before the balancing. The stage then stopped on a procedure that the session
had not loaded, 41 minutes in. The builder's repair stays, and its slow nets are
cut instead (design plan, section Clock trees).

Clock stage of ``tile_r4``
--------------------------

The tile clock report after the clock stage, on placement parasitics
(``flow/lib/tile_clock_report.tcl``)::

   corner slow, placement parasitics of 4_cts, port-register latency of the view 292.9 ps
   port registers 823 against the mean 541.1 ps of 4889 core_clk registers: earliest -28.5, latest +101.8, 3 over 44.4 ps
     u_registers.u_replays.high\[6\]$_SDFF_PP0_ 101.8 ps off
   fabric input registers 816: mean -5.6 ps from the mean
   register clock pins 4944: slew at most 49.7 ps, 0 over 60.0 ps; leaf buffer inputs 454: slew at most 154.0 ps
   buffers of the builder's clock-net repair in the tree: 2
   corner fast, placement parasitics of 4_cts, port-register latency of the view 176.7 ps
   port registers 823 against the mean 314.4 ps of 4889 core_clk registers: earliest -23.3, latest +65.4, 1 over 44.4 ps
   fabric input registers 816: mean +3.0 ps from the mean

Eight tree nets that fed buffers at 75 to 190 ps of slew were cut before the
balancing, and 42 port registers moved at the clock stage. Three register-port
counters found no better leaf within 40 um, the worst 103 ps late; a second try
at 60 um, as the ECO's timing round makes, now follows. The fabric input
registers did not reach their 15 ps lead: a leaf within the balancing's 20 ps
tolerance of its target is not fed again. The leaf buffers' inputs reach
154 ps again, since the balancing feeds leaves from other nets after the cut.

The chains, threaded latest leaf first as in the partition, crossed between
leaves 699 times instead of 2,802, but their wires ran across the spine
channels, and global routing stopped::

   M2              459467         70916           15.43%             1 /  0 / 752
   M6              515647         82992           16.09%             5 /  0 / 446
   Total          3736423        587958           15.74%             6 /  0 / 1198
   [ERROR GRT-0116] Global routing finished with congestion.

At the tile a leaf now takes the mean place of its flip-flops in the chain, so
the chains keep their course (``tile_r4b``, from the same placed tile).

``tile_r4b``
------------

With the chains in course order (699 leaf crossings, against 2,802 stitched by
location), global routing finished without overflow::

   Total          3736438        587751           15.73%             0 /  0 /  0

The clock stage's hold repair inserted 1,036 hold buffers (release 1.0's tile
carries 3,457 in all), and the clock report read as in ``tile_r4`` but for the
two counters that the second try moved: one port register over 44.4 ps at each
corner, ``u_registers.u_replays.high[6]``, 101.8 ps late at SS and 65.4 ps at
FF, with no leaf within 60 um that is nearer the mean. Clock-pin slew at most
55.7 ps at SS on placement parasitics.

Setup repair at global route started from -222.7 ps at SS (896 endpoints, the
worst in the packer's entries and on the band-to-spine paths of
``u_spine2``) and met it, but it upsized two spine repeaters, which stand FIRM
in slots sized for a BUFx6f, and the flow's detailed placement then stopped::

   spine_repeater_u_lane3_grp_data_34_ (BUFx12f_ASAP7_75t_L) overlaps spine_repeater_u_lane3_grp_data_33_ (BUFx6f_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

The spine repeaters are now barred from repair at the clock stage and at global
route (``set_dont_touch``); the last ECO round still gives a slow spine driver
its lower-threshold twin, which keeps its footprint. The run was not repeated in
this round of work, so the tile's routed figures, its sign-off, the view check
in the tile and flat timing on these views are still to come.

``tile_r4c``, the same run with the spine repeaters barred from repair, passed
global route without overflow and had not finished detailed routing when this
record was written; its figures are not recorded.
