source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/spmv_tile/setup.tcl

# Hold buffers of the tile by the path they sit on, traced through buffers and
# delay cells to the first other cell on each side.
proc hold_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc hold_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc hold_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc hold_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    if {![hold_is_buffer $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[hold_input $inst] getNet]
  }
}

proc hold_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    lappend sinks "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[hold_is_buffer $inst]} {
      lappend sinks {*}[hold_sinks [[hold_output $inst] getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]] && ![string match eco_hold* [$inst getName]]} continue
  incr total
  set source [hold_source [[hold_input $inst] getNet]]
  set sink [lindex [hold_sinks [[hold_output $inst] getNet]] 0]
  if {[string match */SI $sink] || [string match "port scan_in*" $source]} {
    set class "scan shift"
  } elseif {[regexp {^u_lane\d/} $sink]} {
    set class "spine to partition input"
  } elseif {[regexp {^u_lane\d/} $source]} {
    set class "partition output to spine"
  } elseif {[string match "port fab_*" $source] || [string match *boundary* $sink]} {
    set class "fabric inputs"
  } elseif {[string match u_spine* $sink]} {
    set class "band to spine register"
  } else {
    set class "others"
  }
  dict incr counts $class
}

set report [open $::env(REPORTS_DIR)/tile_hold_buffers.txt w]
puts $report "hold buffers $total"
foreach class {"scan shift" "spine to partition input" "partition output to spine" "band to spine register" "fabric inputs" "others"} {
  puts $report [format "%-28s %d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
close $report
puts "hold_report: $total hold buffers"
