# Procedures that the ECO stages of both levels share: which nets a repair
# changed, and which wires the router must draw again.

# each signal net's pins with their instances' places and masters
proc eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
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

# names of the nets whose pins changed or moved since eco_net_pins gave before
proc eco_changed_nets {block before} {
  set changed {}
  dict for {name terms} [eco_net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend changed $name
    }
  }
  return $changed
}

# each placed instance's place and master
proc eco_inst_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] "[$inst getLocation]@[[$inst getMaster] getName]"
  }
  return $places
}

# instances that are new, moved or resized since eco_inst_places gave before
proc eco_changed_insts {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne "[$inst getLocation]@[[$inst getMaster] getName]"} {
      lappend changed $inst
    }
  }
  return $changed
}

proc eco_is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Signal nets, other than clock nets, of the instances that stand within reach_x
# um beside or one row above or below a changed instance. A new neighbour can
# take a pin's access points, and the router then stops with DRT-1231 on a net
# it was not asked to touch, so such nets are drawn again with the changed ones.
proc eco_neighbour_nets {block changed reach_x} {
  if {$reach_x <= 0} {
    return {}
  }
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_x * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend rows [expr {$y / $row_height}] $inst
    }
  }
  set names {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set row0 [expr {[$box yMin] / $row_height - 1}]
    set row1 [expr {([$box yMax] - 1) / $row_height + 1}]
    for {set row $row0} {$row <= $row1} {incr row} {
      if {![dict exists $rows $row]} continue
      foreach other [dict get $rows $row] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
          if {[eco_is_clock_net $net]} continue
          dict set names [$net getName] 1
        }
      }
    }
  }
  return [dict keys $names]
}

# Nets of the pins that an earlier attempt's router found no access point for
# (DRT-1231), one instance/pin a line in the file; a missing file names none.
proc eco_access_nets {block path} {
  set names {}
  if {$path eq "" || ![file exists $path]} {
    return $names
  }
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    set slash [string last / $line]
    set name [string range $line 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      # the database keeps the synthesized names' escaped brackets
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $line"
    }
    set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on the pin $line"
    }
    dict set names [[$iterm getNet] getName] 1
  }
  close $channel
  return [dict keys $names]
}

proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The end of an ECO round: new and resized cells are legalized while every
# other cell stays, then each net whose pins changed or moved, each net of a
# changed cell's neighbours and each net that an earlier attempt's router found
# a pin without access on loses its wires, and the router draws them again
# beside the others. before_nets and before_insts are eco_net_pins and
# eco_inst_places from before the change.
proc eco_route {block before_nets before_insts access_file reach drc_report} {
  # a cell is locked only where it stands unchanged: a resized cell must move
  # if it grew into its neighbour
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
        && [dict get $before_insts $name] eq "[$inst getLocation]@[[$inst getMaster] getName]"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed [eco_changed_nets $block $before_nets]
  set insts [eco_changed_insts $block $before_insts]
  set neighbours [eco_neighbour_nets $block $insts $reach]
  set access [eco_access_nets $block $access_file]
  set names {}
  foreach name [concat $changed $neighbours $access] {
    dict set names $name 1
  }
  foreach name [dict keys $names] {
    eco_unroute [$block findNet $name]
  }
  puts "eco: [llength $insts] cells new, moved or resized; [llength $changed] nets changed, [llength $neighbours] neighbours' nets, [llength $access] nets of pins without access; [dict size $names] nets rerouted"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1
}
