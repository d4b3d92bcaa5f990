source $::env(SCRIPTS_DIR)/load.tcl
source flow/spmv_tile/setup.tcl
source flow/lib/timing_summary.tcl

# The routed database of the base run, repaired on its own extraction (made in
# a session of its own) and routed again where the repair touched it. The result is this variant's
# 5_route.odb, from which the flow's fill, final report and GDS steps go on.
load_design eco_start.odb eco_start.sdc

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
timing_summary eco_before

# each net's pins and their places, to find the nets that the repair changes
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

remove_fillers
set before [eco_net_pins]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

source flow/spmv_tile/route_setup.tcl
global_route -start_incremental
unset_dont_use [get_lib_cells $::tile::hold_cells]
# scan_mode stands under case analysis in the flow's constraints, so no repair
# sees its port net, which spans the band from one side to the other. It is
# freed for the slew repair and held again after it.
unset_case_analysis [get_ports scan_mode]
repair_design -verbose
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(TILE_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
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

# only new and resized cells move in legalization
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires, and the router draws them
# again beside the others
set rerouted 0
dict for {name terms} [eco_net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 30 -verbose 1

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
