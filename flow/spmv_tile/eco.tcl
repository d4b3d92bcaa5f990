# Second round of the ECO stage: the database of the clock round, repaired on
# its own extraction (made in a session of its own) and routed again where the
# repair touched it. The result is this variant's 5_route.odb, from which the
# flow's fill, final report and GDS steps go on.
set eco_db eco_clock
set eco_label eco_before
source flow/spmv_tile/eco_begin.tcl

# port registers that the clock round left off the mean arrival
set target [clock_eco::register_mean core_clk]
puts "clock_eco: registers' mean arrival $target"
set registers [clock_eco::port_registers core_clk $::tile::port_patterns]
set moved [clock_eco::move_port_registers $registers $target $::tile::eco_port_tolerance \
  $::tile::eco_port_good $::tile::clock_reach $::tile::leaf_capacity {}]
# those left without a leaf try once more at half as far again
lappend moved {*}[clock_eco::move_port_registers $registers $target $::tile::eco_port_tolerance \
  $::tile::eco_port_good [expr {1.5 * $::tile::clock_reach}] $::tile::leaf_capacity $moved]
clock_eco::delay_early_registers $registers $target $::tile::eco_port_tolerance $::tile::eco_delay_buffer \
  $moved

# scan_mode stands under case analysis in the flow's constraints, so no repair
# sees its port net, which spans the band from one side to the other. It is
# freed for the slew repair and held again after it.
# New nets have no extracted wires until the round is routed, so slew is
# repaired with a margin.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::tile::eco_slew_margin -verbose
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(TILE_ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# The partition's fast view gives its outputs about 15 ps more delay than its
# netlist does when timed flat with the tile (runs/spmv_tile_closure.rst), so a
# hold path from a partition output met at the top can miss flat. Hold repair
# runs with the partitions' early delays derated further, which asks those
# paths for that much more hold slack; no other path changes. An instance's
# derate replaces the constraints' own, so it is their early derate times the
# extra factor, and the constraints' value is set back after the repair.
set_timing_derate -early -cell_delay [expr {$::tile::ocv_early * $::tile::lane_early_derate}] \
  [get_cells $::tile::lanes]
# Into a partition the view reads 9 to 10 ps more hold slack than the flat
# netlist (runs/spmv_tile_closure.rst): the partitions' clock pins take more
# hold uncertainty for the repair. It replaces the constraints' own there.
set lane_clock_pins [get_pins [lmap lane $::tile::lanes {string cat $lane /core_clk}]]
set lane_inputs [get_pins -of_objects [get_cells $::tile::lanes] -filter "direction == input"]
proc eco_worst_hold {pins} {
  set worst 1e9
  foreach path [sta::find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}
# The kit's delay cells serve hold repair alone.
unset_dont_use [get_lib_cells $::tile::hold_cells]
set before_uncertainty [eco_worst_hold $lane_inputs]
set_clock_uncertainty -hold $::tile::lane_input_hold_uncertainty $lane_clock_pins
set after_uncertainty [eco_worst_hold $lane_inputs]
puts [format "eco: worst hold into the partitions %.1f ps, %.1f ps with their clock pins' uncertainty" \
  $before_uncertainty $after_uncertainty]
if {$before_uncertainty - $after_uncertainty < $::tile::lane_input_hold_uncertainty - 8.0 - 0.5} {
  error "eco: the hold uncertainty at the partitions' clock pins did not reach their input paths"
}
repair_timing -hold -hold_margin $::env(TILE_ECO_HOLD_MARGIN) -verbose

# Hold repair leaves some endpoints where it finds no buffer that keeps
# setup (RSZ-0064), mostly scan inputs fed straight from a port. Each such
# data pin gets a delay cell of its own in front of it.
set mended 0
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    lappend pins [get_full_name [[$path path] pin]]
  }
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    incr mended
    insert_buffer -buffer_cell [lindex $::tile::hold_cells end] -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  }
  puts "eco: round $round, [llength $pins] hold endpoints given a delay cell"
}
set_dont_use [get_lib_cells $::tile::hold_cells]
timing_summary eco_repaired_derated
set_timing_derate -early -cell_delay $::tile::ocv_early [get_cells $::tile::lanes]
unset_clock_uncertainty -hold $lane_clock_pins
timing_summary eco_repaired

eco_route $block $before_nets $before_insts $::env(TILE_ECO_ACCESS_PINS) $::tile::eco_neighbour_reach \
  $::env(REPORTS_DIR)/5_route_drc_eco.rpt
# the routed database before fill, kept in case a later step stops
write_db $::env(RESULTS_DIR)/eco_routed.odb
filler_placement $::env(FILL_CELLS)
global_connect

# The database is written before the extraction, which rewrites its wires.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_after.spef
}
timing_summary eco_after
