Sustained rate on groups formed as drawn
========================================

The tile bench's ``workload`` run feeds the sign-off goal
``nonzeros_per_multiplier_cycle``. It used to pack each group with nonzeros of
four different banks, so the figure (0.785 per multiplier, 12.56 a cycle) could
not show what bank conflicts cost. The interface specification, Performance,
states the rate on rows of 16 to 32 nonzeros grouped as drawn, without regard to
banks, and the bench now forms each row's groups in the order that its columns
are drawn.

The run is two whole column blocks of 2,048 rows with their x loads, on the RTL
with the register-port mend (``rtl/tile/spmv_csr_port.sv``), from the bench that
``signoff run signoff/spmv_tile.toml --only bench`` builds, once for each seed::

   [9854] workload: 98370 nonzeros in 9753 cycles
   FIGURE nonzeros_per_cycle 10.0861
   [10054] workload: 99012 nonzeros in 9953 cycles
   FIGURE nonzeros_per_cycle 9.9480
   [9924] workload: 98726 nonzeros in 9823 cycles
   FIGURE nonzeros_per_cycle 10.0505

.. list-table:: Sustained rate, 16 multipliers
   :header-rows: 1

   * - Groups
     - Seed
     - Nonzeros a cycle
     - Per multiplier
   * - packed by bank (before)
     - 1
     - 12.56
     - 0.785
   * - as drawn
     - 1
     - 10.09
     - 0.630
   * - as drawn
     - 2
     - 9.95
     - 0.622
   * - as drawn
     - 3
     - 10.05
     - 0.628

The specification's 0.5 nonzeros per multiplier and cycle is met on every seed.
Sign-off runs seed 1. The figures rest on the SRAMs' typical-only views, so they
are estimates.
