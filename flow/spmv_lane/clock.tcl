source [file join [file dirname [info script]] setup.tcl]
source flow/lib/clock_leaves.tcl
source flow/lib/macro_clocks.tcl
source flow/lib/port_buffers.tcl
source flow/lib/timing_summary.tcl

# registers left far from their leaf buffer join a nearer leaf of their tree
clock_leaves_regroup 30

# SRAM clock pins on the register tree
macro_clocks_attach $::lane_macro_clocks core_clk

# the scan inputs, stitched after the flow buffered the ports
port_buffers_add $lane::port_buffer

# The port budgets count from the mean clock arrival of the registers, which
# exists only once the tree is built, so the constraints are read again here and
# timing is repaired after that (SKIP_CTS_REPAIR_TIMING = 1 keeps the stock repair
# from running on the budgets of an ideal clock).
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(LANE_SDC)
timing_summary 4_cts_before_repair

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
timing_summary 4_cts
