source [file join [file dirname [info script]] setup.tcl]
source flow/lib/clock_leaves.tcl
source flow/lib/macro_clocks.tcl
source flow/lib/port_buffers.tcl
source flow/lib/scan.tcl
source flow/lib/timing_summary.tcl

# registers left far from their leaf buffer join a nearer leaf of their tree
clock_leaves_regroup 30

# A leaf whose registers lie far from its buffer, with no nearer leaf of the
# same gate, has its buffer moved to them. The residue check's end flags stood
# 55 um from theirs, and their clock pins saw 67 ps of slew at TT once routed;
# two repeaters on that wire brought them 62 ps late at SS instead.
clock_leaves_move_far $lane::leaf_reach

# SRAM clock pins on the register tree
macro_clocks_attach $::lane_macro_clocks core_clk

# Chains threaded again by clock leaf and arrival. Stitched by location alone,
# three shift paths in four crossed between leaves, up to 42 ps apart at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set heads {}
set outputs {}
for {set chain 0} {$chain < $lane::scan_chains} {incr chain} {
  lappend heads [[$block findBTerm "$lane::scan_in\[$chain\]"] getNet]
  lappend outputs "$lane::scan_out\[$chain\]"
}
scan_relink_by_leaf $heads $::env(REPORTS_DIR)/scan_leaves.txt latency $outputs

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

unset_dont_use [get_lib_cells $lane::hold_cells]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
timing_summary 4_cts
