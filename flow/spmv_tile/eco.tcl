# Timing round of the ECO stage: the routed database, repaired on its own
# extraction (made in a session of its own) and routed again where the repair
# touched it. The result is this variant's 5_route.odb, from which the flow's
# fill, final report and GDS steps go on.
set eco_db eco_start
set eco_label eco_before
source flow/spmv_tile/eco_begin.tcl

# Leaves whose registers see more than eco_sink_slew once routed are cut
# first. The clock stage's port-register moves, which come after its own cut,
# can leave a leaf net 60 um long with 25 registers.
set target [clock_eco::register_mean core_clk]
puts "clock_eco: registers' mean arrival $target"
set split [clock_eco::split_slow_nets core_clk $::tile::eco_sink_slew $::tile::eco_sink_group]

# port registers that the clock stage left off the mean arrival once routed
set registers [clock_eco::port_registers core_clk $::tile::port_patterns]
set moved [clock_eco::move_port_registers $registers $target $::tile::eco_port_tolerance \
  $::tile::eco_port_good $::tile::clock_reach $::tile::leaf_capacity $split]
# those left without a leaf try once more at half as far again
lappend moved {*}[clock_eco::move_port_registers $registers $target $::tile::eco_port_tolerance \
  $::tile::eco_port_good [expr {1.5 * $::tile::clock_reach}] $::tile::leaf_capacity [concat $split $moved]]
clock_eco::delay_early_registers $registers $target $::tile::eco_port_tolerance $::tile::clock_delay_buffer \
  [concat $split $moved]

# scan_mode stands under case analysis in the flow's constraints, so no repair
# sees its port net, which spans the band from one side to the other. It is
# freed for the slew repair and held again after it.
# New nets have no extracted wires until the round is routed, so slew is
# repaired with a margin.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::tile::eco_slew_margin -verbose
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(TILE_ECO_SETUP_MARGIN) -repair_tns 100 -verbose

set eco_hold_margin $::env(TILE_ECO_HOLD_MARGIN)
set eco_hold_prefix eco_hold
set eco_label eco
source flow/spmv_tile/eco_hold.tcl

set eco_drc_report $::env(REPORTS_DIR)/5_route_drc_eco.rpt
set eco_neighbour_reach $::tile::eco_neighbour_reach
source flow/spmv_tile/eco_end.tcl
