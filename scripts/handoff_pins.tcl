proc usage {} {
  puts stderr "usage: tclsh scripts/handoff_pins.tcl lane OUTPUT LEF | tile OUTPUT"
  exit 2
}

proc fail {message} {
  puts "HANDOFF_PINS FAIL: $message"
  exit 1
}

# LEF signal pins of one macro: name -> {x y} of its first shape's centre
proc lef_pins {path macro} {
  if {[catch {open $path} lef]} {
    fail "cannot read $path"
  }
  set pins [dict create]
  set inside 0
  set pin ""
  set width ""
  set height ""
  while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set inside [expr {[lindex $words 1] eq $macro}] }
      SIZE { if {$inside} { lassign [list [lindex $words 1] [lindex $words 3]] width height } }
      PIN { if {$inside} { set pin [lindex $words 1] } }
      USE { if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} { set pin "" } }
      RECT {
        if {$pin ne "" && ![dict exists $pins $pin]} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          dict set pins $pin [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
      }
      END {
        if {[lindex $words 1] eq $pin} { set pin "" }
        if {[lindex $words 1] eq $macro} { set inside 0 }
      }
    }
  }
  close $lef
  if {$width eq "" || [dict size $pins] == 0} {
    fail "$path has no macro $macro with signal pins"
  }
  return [list $width $height $pins]
}

# Pins of one edge in the order's sense, from the LEF shapes that lie on it.
proc lef_edge {pins edge width} {
  set found {}
  dict for {pin centre} $pins {
    lassign $centre x y
    if {$edge eq "east" && $x > $width - 1.0} {
      lappend found [list $y $pin]
    } elseif {$edge eq "south" && $y < 1.0} {
      lappend found [list $x $pin]
    }
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

if {$argc < 2} {
  usage
}
lassign $argv level output lef
set order flow/spmv_$level/pin_order.tcl
if {[catch {source $order} message]} {
  fail "$order: $message"
}

# rows of edge, index and pin, and for the tile the instance each pin lies under
set rows {}
switch -- $level {
  lane {
    if {$argc != 3} {
      usage
    }
    foreach edge {east south} {
      set index 0
      foreach pin [set ${edge}_pins] {
        lappend rows [list $edge $index $pin]
        incr index
      }
    }
  }
  tile {
    if {$argc != 2} {
      usage
    }
    set index 0
    foreach segment $south_segments {
      lassign $segment anchor pins
      foreach pin $pins {
        lappend rows [list south $index $pin [join $anchor ,]]
        incr index
      }
    }
    foreach edge {west east} {
      set index 0
      foreach pin [set ${edge}_pins] {
        lappend rows [list $edge $index $pin -]
        incr index
      }
    }
  }
  default {
    usage
  }
}

set seen [dict create]
foreach row $rows {
  set pin [lindex $row 2]
  if {[dict exists $seen $pin]} {
    fail "$pin is in $order twice"
  }
  dict set seen $pin 1
}

# The partition's views may come from another database than the order file's
# build, so its LEF must hold exactly these pins on these edges in this order.
if {$level eq "lane"} {
  lassign [lef_pins $lef spmv_lane] width height pins
  set unlisted {}
  foreach pin [dict keys $pins] {
    if {![dict exists $seen $pin]} {
      lappend unlisted $pin
    }
  }
  set absent {}
  foreach pin [dict keys $seen] {
    if {![dict exists $pins $pin]} {
      lappend absent $pin
    }
  }
  if {[llength $unlisted] || [llength $absent]} {
    fail "$lef and $order differ: [llength $unlisted] pins not in the order ([lrange $unlisted 0 4]),\
      [llength $absent] not in the LEF ([lrange $absent 0 4])"
  }
  foreach edge {east south} {
    set placed [lef_edge $pins $edge $width]
    if {$placed ne [set ${edge}_pins]} {
      fail "the $edge edge of $lef does not hold the order of $order"
    }
  }
}

set out [open $output w]
if {$level eq "lane"} {
  puts $out "# spmv_lane pins from $order, east edge from south to north, south edge from west to east"
  puts $out "# the MY placements see the east edge as their west edge, in the same order from south to north"
  puts $out "edge index pin"
} else {
  puts $out "# spmv_tile pins from $order, south edge from west to east, west and east edges from south to north"
  puts $out "# under: the partition a south pin lies under, or the two partitions whose gap it lies under"
  puts $out "edge index pin under"
}
foreach row $rows {
  puts $out [join $row " "]
}
close $out
puts "HANDOFF_PINS PASS: [llength $rows] pins of spmv_$level written to $output"
