source flow/spmv_tile/setup.tcl
source flow/lib/timing_summary.tcl

# The flow's hold repair runs after its setup repair, and its buffers on the
# fabric inputs land far apart once legalized. Their wires then cost up to
# 180 ps at SS, so setup is repaired again on the routed estimate, and hold
# after it, which leaves setup as it stands.
unset_dont_use [get_lib_cells $::tile::hold_cells]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# A hold buffer goes in at the driver of a long spine net and is left driving
# the whole wire (85 fF, 612 ps of slew, 770 ps of setup lost in one run), so
# slew and capacitance are repaired again, and setup after that.
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_tile_repair.rpt
estimate_parasitics -global_routing

# timing on global-route parasitics, after the repair
timing_summary 5_1_grt
