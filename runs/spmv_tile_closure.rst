Tile closure ECO: clock leaves, port registers and flat hold
============================================================

This record covers the ECO stage (``make tile-eco``) on the routed tile of build
``tile_r3`` (``spmv_tile_route3.rst``), which writes the variant ``closure``
that sign-off now reads. The base run's misses were read path by path on its
sign-off parasitics before anything was changed.

Causes read on the base run
---------------------------

Port-register skew. Sign-off counts each port register's clock arrival from the
mean arrival of all 4,932 core_clk register clock pins (526.2 ps at SS,
310.0 ps at FF) and allows 44.4 ps. The 823 port registers were rebuilt from
the netlist (every register that a fabric, register-port or scan port reaches,
or that reaches one) and their arrivals taken from sign-off's own sink list,
which reproduces its counts exactly (30 over at SS, 61 at FF):

- At SS, 29 packer registers (``slot_select``, ``reserved``, ``count``) are
  52 to 57 ps early. Their leaves (``clkbuf_leaf_120``, ``_121``, ``_125``) are
  fed from one level-4 buffer through wires whose slew at the leaves' inputs is
  76 ps; the branch is fast at SS relative to the mean and within limits at FF.
- At SS, ``u_registers.read_data[16]`` (the end of a scan chain, driving
  ``scan_out[4]``) is 99 ps late: its leaf hangs below the clock repeaters 14
  to 16, which each drive 10 to 15 loads with 65 to 147 ps of input slew.
- At FF, 61 dealer boundary and ``first_group`` registers are 44 to 48 ps late
  (36 to 41 ps at SS). All their leaves (``clkbuf_leaf_147`` to ``_157`` and
  ``_170`` to ``_177``) hang on one net driven by ``wire3960`` (a BUFx24 of the
  flow's placement repair, left in the tree), which drives 30 leaf buffers whose
  inputs see 137 to 198 ps of slew at SS. That wire's delay scales less than the
  cells' between corners, so the registers are later at FF.

Clock-pin slew. The 23 pins over 60 ps at TT are all on two gated dealer leaves:
``clkbuf_4_15__f_u_dealer.g_group[2]`` (a BUFx24 driving 25 registers spread
over its group, 64.6 ps at TT, 67.3 ps at SS) and
``clkbuf_4_7__f_u_dealer.g_group[3]`` (5 registers, 60.7 ps at TT).

Flat hold at FF. The flat run's 34 hold misses were timed again at the top on
the partition's fast view. On every path from a partition's result register to
its spine register the view reads 11.9 to 15.6 ps more slack than the flat
netlist (for example ``u_spine0/tile_res_data[65]``: +3.6 ps on the view,
-11.2 ps flat); on every other path the two agree to 0.1 ps. So the partition's
fast view gives its outputs about 15 ps more clock-to-output delay than its
netlist does in place, and the top's hold repair, which reads the view, left
those paths short. 27 of the 34 flat misses are such paths (18 at
``u_spine0``, 6 at ``u_spine1``, 2 at ``u_spine2`` and the result-valid bit of
``u_spine0``).

Router stop. The first version of the stage stopped with DRT-1231 on
``u_packer.g_entry[7].stored[19]/D``, whose net the ECO did not touch; the clock
round of this stage stopped on the same pin in its third router pass.

Fixes in the stage
------------------

See the design plan, section "Closure ECO at the tile". In short: the two
gated dealer leaves are cut among copies of their buffer; port registers more
than 36 ps off the mean move to an ungated leaf within 40 um (60 um in the
timing round) whose registers are within 28 ps of it, and early ones left over
get a BUFx6f of their own; hold repair runs with the partitions' early delays
derated by 10%, which asks the partition-output paths for about 20 ps more; the
``scan_mode`` port net is repaired with its case analysis lifted. The slow
inner net of ``wire3960`` and the repeater chains are left as they are: cutting
them moves about 480 registers by an estimated 50 to 80 ps.

The router's pin-access stop is handled by rerouting the nets of changed cells'
neighbours within 1 um, and by listing any DRT-1231 pin from the round's log
and running the round again with that pin's net rerouted too.

Clock round
-----------

``flow/spmv_tile/eco_clock.tcl`` on the base run's routed tile, 8 threads::

   clock_eco: registers' mean arrival slow 525.9 fast 309.8
   clock_eco: clknet_4_15__leaf_u_dealer.g_group[2].u_deal_gate.gated_clk, 25 loads at 67.3 ps, cut into 2 groups
   clock_eco: clknet_4_7__leaf_u_dealer.g_group[3].u_deal_gate.gated_clk, 5 loads at 63.1 ps, cut into 2 groups
   clock_eco: 823 port registers
   clock_eco: 141 port registers moved
   clock_eco: 11 early port registers of clknet_leaf_125_core_clk_regs through clock_delay_1
   clock_eco: 2 early port registers of clknet_leaf_121_core_clk_regs through clock_delay_2
   eco: 4 cells new, moved or resized; 49 nets changed, 86 neighbours' nets, 1 nets of pins without access; 136 nets rerouted

The port-register step found the same 823 registers as sign-off. 26 registers
found no leaf within 40 um that is within 28 ps of the mean (23 packer
registers still early, three ``first_group`` registers late). The first attempt
stopped in the router's third pass with DRT-1231 on
``u_packer.g_entry[7].stored[19]/D``; the second, with that pin's net rerouted
too, routed clean (1,458, 350, 348, ... 2, 1, 0 violations, about 9 minutes a
pass). On the round's own extraction the moved clocks leave setup -14.3 ps at SS
and hold -30.9 ps at FF, for the timing round to repair.

Timing round, first run
-----------------------

The first run of ``flow/spmv_tile/eco.tcl`` moved 16 more port registers (13
early packer registers onto the delay leaf of the clock round, three
``first_group`` registers to a leaf 60 um away), repaired to setup +4.0 ps and
hold +6.1 ps (with the partitions' early delays derated), changed 263 cells and
rerouted 2,122 nets; its first attempt stopped with DRT-1231 on
``u_acc_path1.total_sum[32]/SI`` and the second routed clean. On its extraction:
setup +2.5 ps at SS and hold -0.1 ps at FF (``fab_in_data[404]`` into a moved
dealer boundary register, whose new clock wire had no extraction when the
repair ran). Its sign-off (``--record``) passed ``slack`` and ``clocks`` in every
item: setup +2.5 ps at SS and hold +1.6 ps at FF (sign-off's extraction),
port-register skew 36.9 ps at SS and 34.3 ps at FF against 44.4 ps (0 of 823
over), clock-pin slew 54.3 ps at TT against 60 ps (0 of 4,932 over). It failed
on:

- ``placement`` and ``lvs``: one overlap, ``u_acc_path0.stored_sum[12]`` resized to
  SDFHx2 in place into ``u_packer.g_entry[1].stored[6]``, and the short it makes.
  The round had locked every cell that was placed before the repair, resized
  ones too, so legalization could not move it.
- ``electrical``: slew 0.36 ns against 0.32 ns at three pins of the repair
  buffers on one new net, which the repair had sized on estimated wires.
- ``drc``: ACTIVE.S.2A twice at (107.92, 14.90) and (107.92, 15.07), where the
  overlap stands.

Flat timing on it (``make -f flow/signoff.mk own-flat-tile``): setup +2.5 ps at SS,
hold -6.3 ps at FF. The partitions' outputs now pass; the two misses run into
``u_lane2`` (``inject_valid`` -6.3 ps, ``reset`` -2.9 ps), where the partition's
fast view reads +3.6 ps and +5.8 ps, 9.9 and 8.7 ps kinder than the flat
netlist.

Fixes in the second run of the timing round: only cells that stand unchanged are
locked, slew is repaired with a 20% margin, and hold repair asks 12 ps more
into the partitions through hold uncertainty at their clock pins (20 ps there in
place of the constraints' 8 ps; the round checks that the worst hold into the
partitions drops by that much, and stops otherwise).

Timing round, second and third runs
-----------------------------------

The second run (unchanged cells locked only, 20% slew margin, hold uncertainty
at the partitions' clock pins) showed the uncertainty reaching the partitions'
inputs::

   eco: worst hold into the partitions 14.1 ps, 2.1 ps with their clock pins' uncertainty
   timing eco_repaired_derated: slow  setup WNS      4.0 ps  ...  hold WNS     20.4 ps
   timing eco_repaired_derated: fast  setup WNS    196.0 ps  ...  hold WNS      6.1 ps
   eco: 282 cells new, moved or resized; 571 nets changed, 2298 neighbours' nets, 1 nets of pins without access; 2306 nets rerouted

It routed clean, but its own extraction read setup -105.9 ps at SS on two
endpoints: slew repair had put ``HB1xp67_ASAP7_75t_L``, a delay cell, on a long
net as a wire buffer (586 ps of slew, 249 ps of delay). The round had freed the
RVT delay cells before slew repair; the third run freed them for hold repair
alone and gave the same result, because the LVT delay cell was never barred:
the flow's stages call ``set_dont_use`` with the platform's list themselves, and
a database loaded in a session of one's own carries no such list. The ECO
rounds now bar the list after loading (``flow/spmv_tile/eco_begin.tcl``), and
the clock round, which only adds buffers of named masters, is not affected.

Timing round, fourth run, and its sign-off
------------------------------------------

With the platform's unused cells barred (flow at ``d82076c``)::

   eco: worst hold into the partitions 14.1 ps, 2.1 ps with their clock pins' uncertainty
   timing eco_repaired_derated: slow  setup WNS      4.0 ps  ...  hold WNS     20.4 ps
   timing eco_repaired_derated: fast  setup WNS    196.0 ps  ...  hold WNS      6.1 ps
   eco: 283 cells new, moved or resized; 573 nets changed, 2324 neighbours' nets, 1 nets of pins without access; 2332 nets rerouted
   timing eco_after: slow  setup WNS     -1.6 ps  TNS       -1.6 ps  hold WNS     24.2 ps
   timing eco_after: fast  setup WNS    196.4 ps  TNS        0.0 ps  hold WNS     -0.4 ps

Detailed routing: 4,716, 320, ... 0 violations. ``signoff run
signoff/spmv_tile.toml -j 8 --record`` on it::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_spine0/lane_grp_data[116]$_DFF_P_/D 0.3232 ns (at most 0.32)
   FAIL  slack        36 of 39 items passed
           fail setup/func/SS: -0.000428 ns (at least 0), fab_in_data[150] to u_dealer.g_group[1].boundary[22]$_DFFE_PP_/D; 1 of 10974 endpoints miss
           fail hold/func/FF: -0.000113 ns (at least 0), fab_in_data[404] to u_dealer.g_group[3].boundary[20]$_DFFE_PP_/D; 1 of 10972 endpoints miss

``SIGNOFF FAIL spmv_tile (not signed off): 27 passed; failed: slack, electrical``:
placement, drc, lvs, routing, clocks (port-register skew and clock-pin slew),
crossings, equiv, rtl, ir, power, bench, coverage, gatesim, mutants and the rest
pass. The own checks on it pass too: SLVT share 0.0% of the tile's own cells,
scan shift through nine chains (3,932 shift cycles), tile floorplan check (3,544
items). The setup miss is a fabric
input through three delay cells of the base run's hold repair into a boundary
register that the clock round moved to an earlier leaf; the hold miss is a
fabric input into a register that the timing round itself moved, whose new
clock wire had no extraction when hold was repaired; the slew is on a spine
wire, which the flow closes to repair.

Flat timing (own check) on this tile::

   flat tile SS setup: WNS +1.1 ps, TNS 0.0 ps
   flat tile FF hold: WNS +1.1 ps, TNS 0.0 ps
   FLAT_TIMING PASS: tile

and across the tile on the ECO partition (``make tile-lane-eco``, then
``own-flat-tile-eco``)::

   flat tile SS setup: WNS +1.1 ps, TNS 0.0 ps
   flat tile FF hold: WNS +0.5 ps, TNS 0.0 ps
   FLAT_TIMING PASS: tile

Last round
----------

``flow/spmv_tile/eco_touch.tcl`` takes the timing round's routed tile on its own
extraction, swaps the driver of any spine wire over 305 ps of slew at SS for its
lower-threshold twin (same footprint), repairs setup and hold with a 3 ps margin
under the timing round's hold rules, and routes the changed nets; ``make
tile-eco`` runs it up to twice, and a pass with nothing to mend leaves the
database as it is.

First pass, on the fourth timing run::

   eco: spine_long_u_lane0_grp_data_116_ at 323.2 ps, driver spine_repeater_u_lane0_grp_data_116_ now BUFx6f_ASAP7_75t_L
   eco: 4 spine drivers swapped
   eco: 11 cells new, moved or resized; 22 nets changed, 146 neighbours' nets, 0 nets of pins without access; 146 nets rerouted
   timing eco_after: slow  setup WNS      3.1 ps  TNS        0.0 ps  hold WNS     24.2 ps
   timing eco_after: fast  setup WNS    196.4 ps  TNS        0.0 ps  hold WNS     -3.6 ps

Setup and the spine slew were mended (worst slew 310.4 ps, 9.6 ps inside the
limit), but rerouting the neighbours' nets shortened the spine wire of
``u_spine0/lane_grp_data[101]`` and left that path 3.6 ps short of hold.

Second pass::

   eco: spine_long_u_lane0_grp_data_116_ at 310.4 ps, driver BUFx6f_ASAP7_75t_L has no faster twin
   eco: 1 cells new, moved or resized; 2 nets changed, 17 neighbours' nets, 0 nets of pins without access; 17 nets rerouted
   timing eco_after: slow  setup WNS      3.1 ps  TNS        0.0 ps  hold WNS     24.2 ps
   timing eco_after: fast  setup WNS    196.3 ps  TNS        0.0 ps  hold WNS      3.3 ps

Detailed routing of the second pass: 110, 85, 77, 15, 15, ... 0 violations.

Sign-off of the final tile
--------------------------

``signoff run signoff/spmv_tile.toml -j 8 --record`` on the closure variant after
the last round's second pass (flow ``b39cbde``)::

   SIGNOFF PASS spmv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +3.1 ps at SS, hold +3.5 ps at FF; port-register skew 36.3 ps at
SS and 34.2 ps at FF against 44.4 ps (0 of 823 over); clock-pin slew 54.0 ps at
TT against 60 ps (0 of 4,932 over); worst slew 310.4 ps at SS against 320 ps
(``u_spine0/lane_grp_data[116]/D``); IR drop VDD 1.64%, VSS 1.56% against 2%;
power 289.7 mW at SS (estimate on the kit's SRAM views); 26,778 placed cells.
The first whole run on this database failed ``slack`` and ``electrical`` only on
their pending rows, which nothing failed under any more; they were removed and
the run above made.

Own checks on it: flat timing across both levels passes (setup +3.1 ps at SS,
hold +3.5 ps at FF), and the same with the ECO partition (+3.1 ps, +3.5 ps);
SLVT share 0.0% of the tile's own 26,778 cells (2,125 LVT).

The tile on the ECO partition (``make tile-lane-eco``: this database through
fill, final report and GDS with the ECO partition's views and layout) on
``signoff/spmv_tile_eco.toml``, with ``--record``::

   SIGNOFF PASS spmv_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its ``frozen`` check (pins and outline against the base run's tile) passes.
