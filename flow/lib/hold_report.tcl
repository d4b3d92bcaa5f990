# Hold buffers by the path they sit on, traced through buffers and delay cells
# to the first other cell on each side.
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

# count the hold buffers by the class that classify gives each from its source
# and first sink, and write the counts in the order of classes
proc hold_report {classify classes file} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]] && ![string match eco_hold* [$inst getName]]} continue
    incr total
    set source [hold_source [[hold_input $inst] getNet]]
    set sink [lindex [hold_sinks [[hold_output $inst] getNet]] 0]
    set class [$classify $source $sink]
    if {$class ni $classes} {
      error "hold_report: class $class is not listed"
    }
    dict incr counts $class
  }
  set report [open $file w]
  puts $report "hold buffers $total"
  foreach class $classes {
    puts $report [format "%-28s %d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
  }
  close $report
  puts "hold_report: $total hold buffers"
}
