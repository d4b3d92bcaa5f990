source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/timing_summary.tcl
source flow/lib/eco_nets.tcl

# The signed-off routed partition, changed to the ECO netlist's logic. The
# change itself is written by flow/spmv_lane/eco_netlist.py next to that netlist.
load_design eco_start.odb eco_start.sdc
source $::env(LANE_ECO_CHANGE)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Timing before the change is read from the signed-off extraction. Extracting
# here would reorder every wire of the routed database, which then carries
# degenerate segments into the router and into the GDS.
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
timing_summary eco_before

# name and function
proc eco_family {master} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master "" family
  # the flow swaps every flip-flop for its scan twin
  if {$family eq "SDFH"} {
    set family DFFHQN
  }
  return $family
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the net that a pin's signal starts on, through the buffers that repair added
proc eco_root {net} {
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc eco_pin_net {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc eco_overlap {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  set dx [expr {min($axhi, $bxhi) - max($axlo, $bxlo)}]
  set dy [expr {min($ayhi, $byhi) - max($aylo, $bylo)}]
  if {$dx <= 0 || $dy <= 0} {
    return {}
  }
  return [list [expr {max($axlo, $bxlo)}] [expr {max($aylo, $bylo)}] [expr {min($axhi, $bxhi)}] [expr {min($ayhi, $byhi)}]]
}

proc eco_area {box} {
  lassign $box xlo ylo xhi yhi
  return [expr {double($xhi - $xlo) * ($yhi - $ylo)}]
}

proc eco_inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every gate and net of the change is found by its synthesized name, and its
# function and connections are compared with the frozen netlist before any edit.
set misses {}
foreach entry $eco_drivers {
  lassign $entry net_name inst_name pin family
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend misses "net $net_name is missing"
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne $inst_name || [[$driver getMTerm] getName] ne $pin} {
    lappend misses "net $net_name is not driven by $inst_name/$pin"
  } elseif {[eco_family [[[$driver getInst] getMaster] getName]] ne $family} {
    lappend misses "$inst_name is a [[[$driver getInst] getMaster] getName], not a $family"
  }
}
foreach entry $eco_moves {
  lassign $entry inst_name family pin old_name
  set net [eco_pin_net $block $inst_name $pin]
  if {$net eq "NULL"} {
    lappend misses "$inst_name/$pin is missing or unconnected"
  } elseif {[eco_family [[[$block findInst $inst_name] getMaster] getName]] ne $family} {
    lappend misses "$inst_name is not a $family"
  } elseif {[[eco_root $net] getName] ne $old_name} {
    lappend misses "$inst_name/$pin carries [[eco_root $net] getName], not $old_name"
  }
}
foreach entry $eco_swaps {
  lassign $entry inst_name family old_pins
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [eco_family [[$inst getMaster] getName]] ne $family} {
    lappend misses "$inst_name is missing or not a $family"
    continue
  }
  foreach {pin old_name} $old_pins {
    set net [eco_pin_net $block $inst_name $pin]
    if {$net eq "NULL" || [[eco_root $net] getName] ne $old_name} {
      lappend misses "$inst_name/$pin does not carry $old_name"
    }
  }
}
foreach entry $eco_cells {
  lassign $entry inst_name master pins
  if {[$block findInst $inst_name] ne "NULL" || [$db findMaster $master] eq "NULL"} {
    lappend misses "$inst_name exists already or $master is not in the library"
  }
}
if {[llength $misses] > 0} {
  error "eco: the routed database does not match the frozen netlist:\n  [join $misses "\n  "]"
}
puts "eco: [llength $eco_drivers] nets, [llength $eco_moves] inputs and [llength $eco_swaps] changed gate found as in the frozen netlist"

# free area next to the change
set changed_insts {}
foreach entry [concat $eco_moves $eco_swaps] {
  lappend changed_insts [$block findInst [lindex $entry 0]]
}
set reach [expr {10 * $micron}]
set boxes [lmap inst $changed_insts {eco_inst_box $inst}]
set window [list \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $reach}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $reach}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $reach}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $reach}]]
set rows {}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set part [eco_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window]
  if {$part ne ""} {
    lappend rows $part
    set row_area [expr {$row_area + [eco_area $part]}]
  }
}
set used_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [eco_inst_box $inst]
  if {[eco_overlap $box $window] eq ""} continue
  foreach part $rows {
    set overlap [eco_overlap $box $part]
    if {$overlap ne ""} {
      set used_area [expr {$used_area + [eco_area $overlap]}]
    }
  }
}
set free_area [expr {($row_area - $used_area) / $micron / $micron}]
set new_area 0
foreach entry $eco_cells {
  set master [$db findMaster [lindex $entry 1]]
  set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
puts [format "eco: %.1f um2 free of %.1f um2 of rows within 10 um of the %d changed cells (window %.1f x %.1f um), new cells %.2f um2" \
  $free_area [expr {$row_area / $micron / $micron}] [llength $changed_insts] \
  [expr {double([lindex $window 2] - [lindex $window 0]) / $micron}] \
  [expr {double([lindex $window 3] - [lindex $window 1]) / $micron}] $new_area]

remove_fillers
set before [eco_net_pins $block]
set old_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set old_insts [$inst getName] [$inst getLocation]
  }
}

source flow/spmv_lane/route_setup.tcl
global_route -start_incremental

# new gates
set new_insts {}
foreach entry $eco_cells {
  lassign $entry inst_name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend new_insts $inst
}

# moved inputs
foreach entry $eco_moves {
  lassign $entry inst_name family pin old_name new_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  eco_unroute [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $new_name]
}

# The changed gate is a new instance of the same name in the same place, since
# its new cell has one input fewer. An input keeps the buffered net it had.
foreach entry $eco_swaps {
  lassign $entry inst_name family old_pins master new_pins
  set inst [$block findInst $inst_name]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set carried {}
  foreach {pin old_name} $old_pins {
    set net [[$inst findITerm $pin] getNet]
    eco_unroute $net
    dict set carried $old_name $net
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $new_pins {
    if {[dict exists $carried $net_name]} {
      set net [dict get $carried $net_name]
    } else {
      set net [$block findNet $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}

# New gates start at the centre of the pins that they connect to, and only
# they move in legalization.
foreach inst $new_insts {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [[$other getInst] getLocation] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# Repair may size the new gates and nothing else. Every other cell is held by
# dont_touch for the run and released after it, so the flag stays out of the
# database.
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $new_insts $inst] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin $::env(LANE_ECO_SETUP_MARGIN) -sequence sizeup,vt_swap -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach inst $new_insts {
  puts "eco: [$inst getName] is a [[$inst getMaster] getName]"
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "eco: %s (%s) placed at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
set moved {}
dict for {name location} $old_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "eco: legalization moved [llength $moved] old cells: [lrange $moved 0 9]"
}

# nets whose pins changed
set changed [eco_changed_nets $block $before]
puts "eco: [llength $changed] nets changed: [lsort $changed]"

# Every signal wire is drawn again, the unchanged nets on their signed-off
# guides. A run that kept the other nets' wires stopped in the router on a
# connectivity error.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  eco_unroute $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

eco_extract eco_after
timing_summary eco_after
