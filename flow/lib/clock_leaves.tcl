# The tree builder's sink clusters can leave a register tens of microns from its
# leaf buffer, on a wire that is late and slow at the clock pin. Such a register
# moves to the nearest leaf buffer that the same root or clock gate feeds.

proc clock_leaves_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net above a tree's buffers: a clock port's or a clock gate's output
proc clock_leaves_domain {net} {
  while {1} {
    set driver [clock_leaves_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clock_leaves_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# move register clock pins farther than limit (um) from their leaf buffer to
# the nearest leaf buffer of the same domain, where that one is within limit
# and, with a capacity above 0, drives fewer register clock pins than that
proc clock_leaves_regroup {limit {capacity 0}} {
  set limit [ord::microns_to_dbu $limit]
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] 1
  }

  # leaf buffers by domain
  set leaves {}
  set sinks {}
  set load {}
  foreach iterm [dict keys $registers] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set driver [clock_leaves_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set buffer [$driver getInst]
    dict set leaves [[clock_leaves_domain $net] getName] $buffer 1
    dict incr load $buffer
    lappend sinks [list $iterm $buffer]
  }

  set moved 0
  foreach sink $sinks {
    lassign $sink iterm buffer
    set inst [$iterm getInst]
    if {[clock_leaves_distance $inst $buffer] <= $limit} continue
    set domain [[clock_leaves_domain [$iterm getNet]] getName]
    set best ""
    foreach other [dict keys [dict get $leaves $domain]] {
      if {$capacity > 0 && [dict get $load $other] >= $capacity} continue
      set distance [clock_leaves_distance $inst $other]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other]
      }
    }
    if {$best eq ""} continue
    lassign $best distance other
    if {$distance > $limit} continue
    set net [[$other findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $net
    dict incr load $buffer -1
    dict incr load $other
    incr moved
    puts [format "clock_leaves_regroup: %s from %s to %s, %.1f um away" [$inst getName] \
      [$buffer getName] [$other getName] [ord::dbu_to_microns $distance]]
  }
  puts "clock_leaves_regroup: $moved register clock pins moved"
}
