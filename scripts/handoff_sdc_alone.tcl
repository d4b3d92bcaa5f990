if {![llength $argv]} {
  puts stderr "usage: tclsh scripts/handoff_sdc_alone.tcl SDC..."
  exit 2
}

# Each command is evaluated in an interpreter that knows only SDC commands and
# object queries, so a source line, a procedure of another file, a variable or
# an expression fails there.
set sdc_commands {
  current_design create_clock create_generated_clock group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
  set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_area set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
  set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
  set_resistance set_sense set_timing_derate set_wire_load_mode set_wire_load_model
}
# list groups objects of several kinds, as write_sdc does for -from and -to
set queries {
  all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells
  get_lib_pins get_nets get_pins get_ports list
}

proc query {name args} {
  return [list $name {*}$args]
}

# A port delay is a number against a clock, never against a reference pin.
proc command {name args} {
  incr ::commands($name)
  if {$name ni {set_input_delay set_output_delay}} {
    return
  }
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -reference_pin { error "$name counts from a reference pin" }
      -clock { incr index }
      -min - -max - -rise - -fall - -add_delay - -clock_fall -
      -network_latency_included - -source_latency_included {}
      default { lappend values $word }
    }
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
    error "$name has no delay as a number"
  }
}

set failures 0
foreach path $argv {
  if {[catch {open $path} channel]} {
    puts "$path: cannot be read"
    incr failures
    continue
  }
  set lines [split [read $channel] "\n"]
  close $channel

  set checker [interp create -safe]
  foreach name [$checker eval {info commands}] {
    $checker hide $name
  }
  foreach name $sdc_commands {
    interp alias $checker $name {} command $name
  }
  foreach name $queries {
    interp alias $checker $name {} query $name
  }
  array unset ::commands

  set text ""
  set number 0
  foreach line $lines {
    incr number
    if {$text eq ""} {
      set first $number
    }
    append text $line "\n"
    if {[regexp {(^|[^\\])(\\\\)*\\$} $line] || ![info complete $text]} {
      continue
    }
    if {[string first /opt $text] >= 0} {
      puts "$path:$first: names /opt"
      incr failures
    }
    if {[catch {$checker eval $text} message]} {
      puts "$path:$first: $message"
      incr failures
    }
    set text ""
  }
  if {[string trim $text] ne ""} {
    puts "$path:$first: command not complete at the end of the file"
    incr failures
  }
  if {![info exists ::commands(create_clock)]} {
    puts "$path: no clock"
    incr failures
  }
  interp delete $checker
}

if {$failures} {
  puts "handoff_sdc_alone: $failures failures in [llength $argv] files"
  exit 1
}
puts "handoff_sdc_alone: [llength $argv] files stand alone"
