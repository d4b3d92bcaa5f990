Flat timing across both levels
==============================

Latest run
----------

``make own-flat-tile`` (``scripts/flat_timing.sh tile``) read the routed tile of
build ``tile_r3`` (RTL ``0c6a29e``, flow ``8616529``, ``runs/spmv_tile_route3.rst``)
with the routed partition's netlist and SPEF in place of its abstract at
``u_lane0`` to ``u_lane3``, one corner per session, in the func mode. It fails at
both corners::

   FLAT_TIMING FAIL: setup slack -7.9 ps at SS
   FLAT_TIMING FAIL: hold slack -11.2 ps at FF

The partition alone, timed by the same script, agrees with its sign-off
(``own-flat-lane`` passes).

The worst setup path is the tile's own (accumulator issue register to a result
buffer's tag), the same -7.9 ps that the tile's sign-off reads. The worst hold
path runs from a partition's result register to its spine register::

   275.6 ^ u_lane0/u_check.result_fields[65]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   347.3 v u_spine0/tile_res_data[65]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   358.0 ^ clkbuf_leaf_42_core_clk_regs/Y (BUFx24_ASAP7_75t_R)
   359.2 ^ u_spine0/tile_res_data[65]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -11.2   slack (VIOLATED)

At FF the spine register is clocked 84 ps after the partition's result
register. Its branch still holds one level-4 buffer whose input wire costs 77 ps
(``clkbuf_4_3_0_core_clk_regs``), and the partition's own tree reads 161 ps from
its pin in the flat netlist against the 175 ps of its view, so the join chosen
from the views leaves the partition early. The tile's hold repair, which reads
the view, sees these paths as met. This is review finding 9, which is not closed.

Earlier runs
------------

``make own-flat-tile`` read the routed tile of 2026-12-25 (RTL ``3bc79f4``, see
the tile route record) with the routed partition's netlist and SPEF in place of
its abstract at ``u_lane0`` to ``u_lane3``, one corner per ``sta`` session, in the
func mode. Every loaded net was annotated. It fails at both corners::

   flat tile SS setup: WNS -70.8 ps, TNS -397.7 ps
   flat tile FF hold: WNS -12.6 ps, TNS -157.0 ps

The worst setup paths run from fabric inputs into the dealer's boundary
registers, through a chain of hold buffers that the tile flow added on these
inputs::

   356.0  974.9 ^ input external delay
   ...    hold13577, hold12547, hold13578, hold10249, hold12548, hold5718 (BUFx2)

The input delays count from the mean clock arrival at the registers, while the
dealer's boundary registers sit behind clock gates and are clocked later than
that mean, so the minimum input delay reads as a hold miss there and the flow
pads it, which then costs setup against the 356 ps budget. This was not traced
path by path yet.

The worst hold path runs from the spine register ``u_spine1/lane_inject_attempts[1]``
(clock at 273.6 ps at FF) to the partition's input register
``u_lane1/inject_attempts[1]``. The tile's tree chooses the join of each partition
clock at SS only, so the spine registers' offset from the partition's port
registers is not held at FF (-10.5 to +39.0 ps at the tree step).

Not yet done: the fix. The next runs should clock the fabric boundary registers
ungated (or bring their gated branch to the mean arrival) so that the inputs need
no hold padding, and choose each partition clock's join at both corners.
