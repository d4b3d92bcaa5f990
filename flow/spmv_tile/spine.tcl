source flow/spmv_tile/setup.tcl
source flow/lib/tile_query.tcl

# Each spine register is fixed in the row of its partition pin, next to the
# partition's edge, in the partition's pin order. A region would keep the
# registers near the edge but let the placer shuffle their order and height,
# and each register has one short wire to its pin and one long wire down the
# spine, so the placer has nothing to gain by moving them. Each cell gets room
# on its east side, where a resized or scan cell grows, so that it never grows
# into its neighbour or the end cell.
set block [ord::get_db_block]
set lane_pins [tile::order flow/spmv_lane/pin_order.tcl east_pins]

# occupied spans of each row, from the tap and end cells placed so far
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [tile::inst_box $inst] x0 y0 x1 y1
  dict lappend occupied [format %.3f $y0] [list $x0 $x1]
}

proc tile_free {spans x0 x1} {
  foreach span $spans {
    lassign $span left right
    if {$x0 < $right - 1e-6 && $x1 > $left + 1e-6} {
      return 0
    }
  }
  return 1
}

# spine cells on a partition pin's net, from the pin outwards, ending with the register
proc tile_spine_cells {lane iterm net} {
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq $lane || ![string match u_spine* [$inst getName]]} {
      continue
    }
    if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return [list $inst]
    }
    # one inverter or buffer between the register and the pin
    set inputs {}
    set outputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      } elseif {[$term isOutputSignal]} {
        lappend outputs $term
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      continue
    }
    set far [[lindex [expr {[$iterm isInputSignal] ? $inputs : $outputs}] 0] getNet]
    foreach next [$far getITerms] {
      set register [$next getInst]
      if {$register ne $inst && [[$register getMaster] isSequential] && [string match u_spine* [$register getName]]} {
        return [list $inst $register]
      }
    }
  }
  return {}
}

proc spine_suffix {lane pin} {
  return "${lane}_[regsub -all {[][]} $pin _]"
}

proc spine_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

set repeater_master [[ord::get_db] findMaster $::tile::spine_repeater]
if {$repeater_master eq "NULL"} {
  error "no cell $::tile::spine_repeater"
}
set repeated {}

set rows {}
foreach row [$block getRows] {
  lappend rows [list $row {*}[tile::box [$row getBBox]]]
}

set report [open $::env(REPORTS_DIR)/tile_spine.txt w]
set worst 0.0
set placed 0
foreach name $::tile::lanes {
  set lane [tile::inst $name]
  lassign [tile::inst_box $lane] lane_x0 lane_y0 lane_x1 lane_y1
  # R0 copies have their ports on the east edge, MY copies on the west edge
  if {[$lane getOrient] eq "R0"} {
    set edge $lane_x1
    set side 1
  } else {
    set edge $lane_x0
    set side -1
  }

  foreach pin $lane_pins {
    set iterm [$lane findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $report "$name/$pin unconnected"
      continue
    }

    # The register on the other end of the pin's net. A register with only an
    # inverting output drives the pin through an inverter of the spine, which
    # then stands between the register and the pin.
    set cells [tile_spine_cells $lane $iterm $net]
    if {$cells eq ""} {
      error "no spine register drives or takes $name/$pin"
    }
    set register [lindex $cells end]

    lassign [tile::iterm_centre $iterm] pin_x pin_y
    set row ""
    foreach entry $rows {
      lassign $entry candidate x0 y0 x1 y1
      if {$pin_y >= $y0 && $pin_y < $y1 && ($side > 0 ? abs($x0 - $edge) : abs($x1 - $edge)) < 3.0} {
        set row $entry
      }
    }
    if {$row eq ""} {
      error "no row beside $name at $pin for y $pin_y"
    }
    lassign $row row_object row_x0 row_y0 row_x1 row_y1
    set site [tile::microns [[$row_object getSite] getWidth]]
    set key [format %.3f $row_y0]
    set spans [expr {[dict exists $occupied $key] ? [dict get $occupied $key] : {}}]

    # first free slot on the site grid, counted from the partition's edge
    set rooms [lmap cell $cells {
      expr {[[$cell getMaster] isSequential] ? $::tile::spine_register_room : $::tile::spine_inverter_room}
    }]
    set long [expr {$pin_y - $lane_y0 > $::tile::spine_repeat_height}]
    set output [$iterm isOutputSignal]
    set slot [tcl::mathop::+ {*}$rooms]
    if {$long && $output} {
      set slot [expr {$slot + $::tile::spine_repeater_room}]
    }
    set found 0
    for {set step 0} {$step * $site < $row_x1 - $row_x0 - $slot} {incr step} {
      if {$side > 0} {
        set slot_x0 [expr {$row_x0 + $step * $site}]
      } else {
        set slot_x0 [expr {$row_x0 + floor(($row_x1 - $row_x0 - $slot) / $site - $step) * $site}]
      }
      set slot_x1 [expr {$slot_x0 + $slot}]
      if {[tile_free $spans $slot_x0 $slot_x1]} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "no free slot beside $name for $pin"
    }
    dict lappend occupied $key [list $slot_x0 $slot_x1]

    # the cell on the pin nearest the edge, the register beyond it
    set x [expr {$side > 0 ? $slot_x0 : $slot_x1}]
    foreach cell $cells room $rooms {
      if {$side < 0} {
        set x [expr {$x - $room}]
      }
      place_inst -name [$cell getName] -location [list $x $row_y0] \
        -orientation [$row_object getOrient] -status FIRM
      if {$side > 0} {
        set x [expr {$x + $room}]
      }
    }

    # An output register drives the long wire through a buffer beside it, so
    # that its own output net stays short for the scan link and hold repair.
    if {$long && $output} {
      set suffix [spine_suffix $name $pin]
      set q [spine_output $register]
      set far [$q getNet]
      set near [odb::dbNet_create $block "spine_near_$suffix"]
      $q disconnect
      $q connect $near
      set driver [odb::dbInst_create $block $repeater_master "spine_driver_$suffix"]
      [$driver findITerm A] connect $near
      [$driver findITerm Y] connect $far
      set driver_x [expr {$side > 0 ? $x : $x - $::tile::spine_repeater_room}]
      place_inst -name [$driver getName] -location [list $driver_x $row_y0] \
        -orientation [$row_object getOrient] -status FIRM
    }
    if {$long} {
      lappend repeated [list $name $side $edge $lane_y0 $pin $register $output]
    }
    lassign [tile::inst_box $register] x0 y0 x1 y1
    set distance [expr {$side > 0 ? $x0 - $edge : $edge - $x1}]
    set distance [expr {hypot($distance, ($y0 + $y1) / 2 - $pin_y)}]
    set worst [expr {max($worst, $distance)}]
    incr placed
    puts $report [list $name $pin [$register getName] [format %.3f $x0] [format %.3f $y0] [format %.3f $distance]]
  }
}
puts $report [format "placed %d spine registers, farthest %.3f um from its pin" $placed $worst]

# Foot repeaters, in the spine's bit order: each partition's half of the
# channel is filled row by row from the foot, each row from the partition's
# edge. The long wire between repeater and register is left to no repair, so
# that no repair or hold buffer ends up driving it. The cells at its ends stay
# free, since a repair can't buffer a net in front of an untouchable cell.
set site_width [tile::microns [[[lindex [lindex $rows 0] 0] getSite] getWidth]]
foreach entry $repeated {
  lassign $entry name side edge foot pin register output
  set suffix [spine_suffix $name $pin]
  set repeater [odb::dbInst_create $block $repeater_master "spine_repeater_$suffix"]
  set long [odb::dbNet_create $block "spine_long_$suffix"]
  if {$output} {
    set driver_out [[$block findInst "spine_driver_$suffix"] findITerm Y]
    set far [$driver_out getNet]
    $driver_out disconnect
    $driver_out connect $long
    [$repeater findITerm A] connect $long
    [$repeater findITerm Y] connect $far
  } else {
    set data [$register findITerm D]
    set far [$data getNet]
    $data disconnect
    $data connect $long
    [$repeater findITerm A] connect $far
    [$repeater findITerm Y] connect $long
  }
  $long setDoNotTouch 1

  set channel_rows {}
  foreach row_entry $rows {
    lassign $row_entry row_object x0 y0 x1 y1
    if {$y0 >= $foot - 1e-3 && ($side > 0 ? abs($x0 - $edge) : abs($x1 - $edge)) < 3.0} {
      lappend channel_rows $row_entry
    }
  }
  set found 0
  foreach row_entry [lsort -real -index 2 $channel_rows] {
    lassign $row_entry row_object x0 y0 x1 y1
    set key [format %.3f $y0]
    set spans [expr {[dict exists $occupied $key] ? [dict get $occupied $key] : {}}]
    set half [expr {($x1 - $x0) / 2}]
    for {set step 0} {($step + 1) * $site_width <= $half - $::tile::spine_repeater_room} {incr step} {
      if {$side > 0} {
        set slot_x0 [expr {$x0 + $step * $site_width}]
      } else {
        set slot_x0 [expr {$x0 + floor(($x1 - $x0 - $::tile::spine_repeater_room) / $site_width - $step) * $site_width}]
      }
      set slot_x1 [expr {$slot_x0 + $::tile::spine_repeater_room}]
      if {[tile_free $spans $slot_x0 $slot_x1]} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    error "no free slot at the foot of $name for the repeater of $pin"
  }
  dict lappend occupied $key [list $slot_x0 $slot_x1]
  place_inst -name [$repeater getName] -location [list $slot_x0 $y0] \
    -orientation [$row_object getOrient] -status FIRM
}
puts $report [format "placed %d foot repeaters" [llength $repeated]]
close $report

if {$worst > $::tile::spine_limit} {
  error [format "a spine register is %.3f um from its pin, over %.1f um" $worst $::tile::spine_limit]
}
