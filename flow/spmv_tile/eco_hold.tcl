# Hold repair of an ECO round, sourced with eco_hold_margin (ps),
# eco_hold_prefix (the names of the delay cells it adds) and eco_label set.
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
repair_timing -hold -hold_margin $eco_hold_margin -verbose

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
      -buffer_name ${eco_hold_prefix}_$mended -net_name ${eco_hold_prefix}_net_$mended
  }
  puts "eco: round $round, [llength $pins] hold endpoints given a delay cell"
}
set_dont_use [get_lib_cells $::tile::hold_cells]
timing_summary ${eco_label}_repaired_derated
set_timing_derate -early -cell_delay $::tile::ocv_early [get_cells $::tile::lanes]
unset_clock_uncertainty -hold $lane_clock_pins
timing_summary ${eco_label}_repaired
