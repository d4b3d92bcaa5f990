source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "handoff_sdc: load one corner, not $::env(CORNERS)"
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set sdc $::env(HANDOFF_SDC_OUT)
set slack_file [file rootname $sdc].slack

# Setup and hold slack at every pin and port. sta::endpoints misses pins once
# the sign-off procedures have timed the design while the SDC was read, so
# every pin is compared.
proc pin_slacks {} {
  set lines {}
  foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    lappend lines [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return [lsort -index 0 $lines]
}

if {$::env(HANDOFF_SDC_STEP) eq "write"} {
  # SDC commands that the project's constraints call
  set used {}
  proc note_command {command_string operation} {
    dict set ::used [namespace tail [lindex $command_string 0]] 1
  }
  set sdc_commands {
    create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay
    set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
    set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
    set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate
    set_wire_load_mode set_wire_load_model
  }
  foreach command $sdc_commands {
    trace add execution $command enter note_command
  }

  # the project's constraints, read as sign-off reads them
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC_SOURCE)
  foreach command $sdc_commands {
    trace remove execution $command enter note_command
  }
  set_propagated_clock [all_clocks]

  write_sdc -no_timestamp $sdc.written
  set channel [open $sdc.written]
  set written [split [read -nonewline $channel] "\n"]
  close $channel
  file delete $sdc.written

  # A port delay that counts from a register's clock pin becomes a plain number.
  # OpenSTA adds the pin's late clock arrival to a -max delay and its early one
  # to a -min delay, so those arrivals at this corner go into the number, added
  # on inputs and subtracted on outputs.
  set lines {}
  set converted 0
  foreach line $written {
    if {[string first -reference_pin $line] < 0} {
      lappend lines $line
      continue
    }
    set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
    if {![regexp $pattern $line -> command delay clock flags name ports]} {
      error "handoff_sdc: no rule for this reference pin: $line"
    }
    if {"-clock_fall" in $flags} {
      error "handoff_sdc: a delay from the falling clock edge at a reference pin is not converted: $line"
    }
    set pin [get_pins $name]
    set clocks [lmap clock_object [get_property $pin clocks] {get_name $clock_object}]
    if {[llength $pin] != 1 || $clocks ne [list $clock]} {
      error "handoff_sdc: reference pin $name carries clocks {$clocks}, not $clock"
    }
    set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
    if {![llength $sides]} {
      set sides {-min -max}
    }
    set others [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
    foreach side $sides {
      set arrival [get_property $pin arrival_[string trimleft $side -]_rise]
      if {![string is double -strict $arrival]} {
        error "handoff_sdc: no clock arrival at $name"
      }
      if {$command eq "set_input_delay"} {
        set number [expr {$delay + $arrival}]
      } else {
        set number [expr {$delay - $arrival}]
      }
      lappend lines [format "%s %.4f -clock \[get_clocks {%s}\] %s %s %s" $command $number $clock $side [join $others] $ports]
      incr converted
    }
  }

  # every kind of command read must be written
  set dropped {}
  foreach command [dict keys $used] {
    if {[lsearch -regexp $lines "^$command\\s"] < 0} {
      lappend dropped $command
    }
  }
  if {[llength $dropped]} {
    error "handoff_sdc: write_sdc left out $dropped"
  }

  set channel [open $slack_file w]
  puts $channel [join [pin_slacks] "\n"]
  close $channel
  set channel [open $sdc w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "handoff_sdc: wrote $sdc with [dict keys $used], $converted port delays made numbers"
  exit
}

if {$::env(HANDOFF_SDC_STEP) ne "time"} {
  error "handoff_sdc: HANDOFF_SDC_STEP is write or time, not $::env(HANDOFF_SDC_STEP)"
}

# The written SDC alone must time every pin as the project's SDC did.
read_sdc $sdc
set channel [open $slack_file]
set expected [split [read -nonewline $channel] "\n"]
close $channel
set found [pin_slacks]
if {[llength $expected] != [llength $found]} {
  error "handoff_sdc: [llength $found] pins, against [llength $expected] with the project's SDC"
}
set worst 0.0
set mismatches {}
foreach want $expected got $found {
  if {[lindex $want 0] ne [lindex $got 0]} {
    error "handoff_sdc: pin [lindex $got 0] in place of [lindex $want 0]"
  }
  foreach index {1 2} {
    set before [lindex $want $index]
    set after [lindex $got $index]
    if {$before eq $after} {
      continue
    }
    if {[string is double -strict $before] && [string is double -strict $after]} {
      set difference [expr {abs($after - $before)}]
      if {$difference <= 0.01} {
        set worst [expr {max($worst, $difference)}]
        continue
      }
    }
    lappend mismatches "[lindex $got 0] [lindex {- setup hold} $index] $after, $before with the project's SDC"
  }
}
if {[llength $mismatches]} {
  puts [join [lrange $mismatches 0 19] "\n"]
  error "handoff_sdc: [llength $mismatches] slacks differ from those with the project's SDC"
}
puts [format "handoff_sdc: %s times %d pins as the project's SDC, largest difference %.4f ps" \
  $sdc [llength $found] $worst]
