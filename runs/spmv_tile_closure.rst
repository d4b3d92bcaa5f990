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
