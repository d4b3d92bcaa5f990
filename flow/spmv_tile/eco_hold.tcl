# Hold repair of an ECO round, sourced with eco_hold_margin (ps),
# eco_hold_prefix (the names of the delay cells it adds) and eco_label set.
# The kit's delay cells serve hold repair alone.
unset_dont_use [get_lib_cells $::tile::hold_cells]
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
timing_summary ${eco_label}_repaired
