# First round of the ECO stage: the clock tree of the base run's routed
# database, judged on its own extraction (made in a session of its own). Tree
# nets whose loads see too much slew are cut among copies of their driver, and
# port registers that miss the registers' mean clock arrival move to a nearer
# leaf. Only the changed nets are routed again. The result is eco_clock.odb,
# which is extracted again for the timing round (eco.tcl).
set eco_db eco_start
set eco_label eco_start
source flow/spmv_tile/eco_begin.tcl

set target [clock_eco::register_mean core_clk]
puts "clock_eco: registers' mean arrival $target"
set split [clock_eco::split_slow_nets core_clk $::tile::eco_sink_slew $::tile::eco_sink_group]
set registers [clock_eco::port_registers core_clk $::tile::port_patterns]
puts "clock_eco: [dict size $registers] port registers"
set moved [clock_eco::move_port_registers $registers $target $::tile::eco_port_tolerance \
  $::tile::eco_port_good $::tile::clock_reach $::tile::leaf_capacity $split]
clock_eco::delay_early_registers $registers $target $::tile::eco_port_tolerance $::tile::eco_delay_buffer \
  [concat $split $moved]

eco_route $block $before_nets $before_insts $::env(TILE_ECO_ACCESS_PINS) $::tile::eco_clock_neighbour_reach \
  $::env(REPORTS_DIR)/5_route_drc_eco_clock.rpt
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/eco_clock.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_clock.sdc
