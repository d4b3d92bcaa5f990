# every clock net below a port, through buffers and clock gates
proc clock_nets_below {port_name} {
  set start [[[ord::get_db_block] findBTerm $port_name] getNet]
  set found [dict create $start 1]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match ICG* $master])} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $found [$out getNet]]} {
          dict set found [$out getNet] 1
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# A tree net whose driver stands more than length um from the centre of its
# loads gets a chain of buffers along the way, the last one at that centre,
# so that no branch is one long wire. Wire delay does not scale between the
# corners as the buffers' delay does, so a long branch reaches its registers
# late at FF only, and slowly at their clock pins.
proc clock_repeat_long_nets {port_name length buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  set index 0
  foreach net [clock_nets_below $port_name] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] x0 y0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x1 [expr {round($sum_x / [llength $loads])}]
    set y1 [expr {round($sum_y / [llength $loads])}]
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$distance <= $length} {
      continue
    }
    set count [expr {int(ceil($distance / $length))}]
    foreach iterm $loads {
      $iterm disconnect
    }
    set feed $net
    for {set step 1} {$step <= $count} {incr step} {
      set name "clock_repeater_[incr index]"
      while {[$block findInst $name] ne "NULL"} {
        set name "clock_repeater_[incr index]"
      }
      set inst [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block "${name}_net"]
      $out setSigType CLOCK
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $out
      $inst setLocation [expr {$x0 + ($x1 - $x0) * $step / $count}] [expr {$y0 + ($y1 - $y0) * $step / $count}]
      $inst setPlacementStatus PLACED
      set feed $out
      incr added
    }
    foreach iterm $loads {
      $iterm connect $feed
    }
    puts [format "clock_repeat: %s, %d loads %.1f um from its driver, %d repeaters" [$net getName] [llength $loads] $distance $count]
  }
  puts "clock_repeat: $added clock repeaters"
}
