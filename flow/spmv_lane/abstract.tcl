# Timing view of the routed partition at the one corner that CORNERS names, and
# its abstract LEF. Each corner is written by an OpenROAD run of its own,
# because with several corners loaded write_timing_model gives every view the
# slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/lib/clock_latency.tcl
source [file join [file dirname [info script]] setup.tcl]
if {[llength $::env(CORNERS)] != 1} {
  error "abstract: load one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# The project's constraints, read without their driving cells. The top times
# its own drivers into the view's pin capacitances, and write_timing_model would
# count a driver on the clock port into every arc.
rename set_driving_cell lane_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
rename set_driving_cell ""
rename lane_set_driving_cell set_driving_cell

# write_timing_model counts the source latency into the model
set_propagated_clock [all_clocks]
# Every arc follows the slew at the clock pin. With an ideal edge the views read
# 5 to 26 ps away from the netlist in the tile, whose clock pins saw 43 to 71 ps.
set_input_transition [dict get $lane::view_clock_slew $corner] [get_ports core_clk]
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(RESULTS_DIR)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef

# The top's tree clocks its spine registers at this latency, from the clock
# port with no driver.
set registers [clock_registers]
lassign [clock_latency_spread [clock_port_registers $registers]] count mean earliest latest
set out [open $::env(REPORTS_DIR)/abstract_latency_$corner.txt w]
puts $out [format "%s: %d port registers, clock latency mean %.1f ps, earliest %.1f, latest %.1f" \
  $corner $count $mean $earliest $latest]
close $out
puts [exec cat $::env(REPORTS_DIR)/abstract_latency_$corner.txt]

# The view's arcs with the OCV. write_timing_model sets the derates aside, and
# a top applies its own to a view's delay arcs but not to its checks, nor to
# the slews that the derates shorten inside the partition: the early side of a
# path came to 0.90 of its plain delay, not 0.95. At FF the view's outputs read
# 15 ps late and its inputs' hold margins 9 to 10 ps short. So the checks are
# timed again here with the derates, and each output gets an early and a late
# clock-to-output arc timed with them, divided by the top's derate.
proc view_arrival {port side edge} {
  set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
  if {$path eq ""} {
    error "abstract: no $side path to [get_full_name $port] ($edge)"
  }
  return [get_property [lindex [get_property $path points] end] arrival]
}

set figures [open $::env(REPORTS_DIR)/view_ocv_$corner.txt w]
set outputs [get_ports -quiet -filter "direction == output" *]
set_load $lane::view_output_load $outputs
foreach port $outputs {
  puts $figures [format "load %s %.5f" [get_full_name $port] $lane::view_output_load]
  foreach {side label} {max late min early} {
    set derate [dict get $lane::view_top_derate $label]
    puts $figures [format "output %s %s %.5f %.5f" [get_full_name $port] $label \
      [expr {[view_arrival $port $side rise] / $derate}] [expr {[view_arrival $port $side fall] / $derate}]]
  }
}

set period [get_property [get_clocks core_clk] period]
set_clock_uncertainty -setup 0 [get_clocks core_clk]
set_clock_uncertainty -hold 0 [get_clocks core_clk]
set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay 0 -clock core_clk $inputs
set_input_transition [dict get $lane::view_input_slew $corner] $inputs
foreach port $inputs {
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend slacks [get_property $port $property]
  }
  lassign $slacks setup_rise setup_fall hold_rise hold_fall
  if {"INF" in $slacks} {
    puts "abstract: [get_full_name $port] is not timed to a register ($slacks)"
    continue
  }
  puts $figures [format "margin %s setup %.5f %.5f" [get_full_name $port] \
    [expr {$period - $setup_rise}] [expr {$period - $setup_fall}]]
  puts $figures [format "margin %s hold %.5f %.5f" [get_full_name $port] [expr {-$hold_rise}] [expr {-$hold_fall}]]
}

close $figures
puts [exec python3 flow/spmv_lane/view_ocv.py $::env(RESULTS_DIR)/${name}_$corner.lib $::env(REPORTS_DIR)/view_ocv_$corner.txt]
