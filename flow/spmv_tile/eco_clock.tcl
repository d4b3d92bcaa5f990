source $::env(SCRIPTS_DIR)/load.tcl
source flow/spmv_tile/setup.tcl
source flow/lib/timing_summary.tcl
source flow/lib/tile_clock.tcl
source flow/lib/tile_clock_eco.tcl
source flow/lib/eco_nets.tcl

# First round of the ECO stage: the clock tree of the base run's routed
# database, judged on its own extraction (made in a session of its own). Tree
# nets whose loads see too much slew are cut among copies of their driver, and
# port registers that miss the registers' mean clock arrival move to a nearer
# leaf. Only the changed nets are routed again. The result is eco_clock.odb,
# which is extracted again for the timing round (eco.tcl).
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
timing_summary eco_start

remove_fillers
set before_nets [eco_net_pins $block]
set before_insts [eco_inst_places $block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
source flow/spmv_tile/route_setup.tcl
global_route -start_incremental

set target [clock_eco::register_mean core_clk]
puts "clock_eco: registers' mean arrival $target"
set split [clock_eco::split_slow_nets core_clk $::tile::eco_sink_slew $::tile::eco_sink_group]
set registers [clock_eco::port_registers core_clk $::tile::port_patterns]
puts "clock_eco: [dict size $registers] port registers"
set moved [clock_eco::move_port_registers $registers $target $::tile::eco_port_tolerance \
  $::tile::eco_port_good $::tile::clock_reach $::tile::leaf_capacity $split]
clock_eco::delay_early_registers $registers $target $::tile::eco_port_tolerance $::tile::eco_delay_buffer \
  [concat $split $moved]

eco_route $block $before_nets $before_insts $placed $::env(TILE_ECO_ACCESS_PINS) $::tile::eco_neighbour_reach \
  $::env(REPORTS_DIR)/5_route_drc_eco_clock.rpt
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/eco_clock.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_clock.sdc
