# TILE_ODB=DATABASE FLOORPLAN_REPORT=JSON openroad -no_init -exit scripts/tile_floorplan_report.tcl
# from the repository root. scripts/check_tile_floorplan.py judges the facts.
source flow/spmv_tile/setup.tcl
source flow/lib/tile_query.tcl

read_db $::env(TILE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc box_json {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

proc json_list {items} {
  return "\[[join $items {, }]\]"
}

proc json_strings {names} {
  return [json_list [lmap name $names {string cat \"$name\"}]]
}

proc json_counts {counts} {
  return "{[join [lmap {key value} $counts {string cat \"$key\": $value}] {, }]}"
}

# hardened partitions and their signal pins
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::tile::lane_master} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    lappend pins "{\"name\": \"[$mterm getName]\", \"layers\": [json_strings [lsort -unique $layers]], \"box\": [box_json [$iterm getBBox]]}"
  }
  lappend partitions "{\"name\": \"[$inst getName]\", \"master\": \"[$master getName]\", \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\", \"box\": [box_json [$inst getBBox]], \"pins\": [json_list $pins]}"
}

# the partition's abstract
set master [[ord::get_db] findMaster $::tile::lane_master]
if {$master eq "NULL"} {
  error "$::tile::lane_master has no abstract in [file tail $::env(TILE_ODB)]"
}
set pin_layers {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend pin_layers [[$shape getTechLayer] getName]
    }
  }
}
set obstruction_layers {}
foreach shape [$master getObstructions] {
  if {[$shape getTechLayer] ne "NULL"} {
    lappend obstruction_layers [[$shape getTechLayer] getName]
  }
}
set abstract "{\"name\": \"[$master getName]\", \"size\": \[[um [$master getWidth]], [um [$master getHeight]]\], \"pin_layers\": [json_strings [lsort -unique $pin_layers]], \"obstruction_layers\": [json_strings [lsort -unique $obstruction_layers]]}"

# top-level ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend ports "{\"name\": \"[$bterm getName]\", \"direction\": \"[$bterm getIoType]\", \"layer\": \"[[$box getTechLayer] getName]\", \"status\": \"[$bpin getPlacementStatus]\", \"box\": [box_json $box]}"
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend ports "{\"name\": \"[$bterm getName]\", \"direction\": \"[$bterm getIoType]\", \"layer\": null, \"status\": \"NONE\", \"box\": null}"
  }
}

# Signal routing by layer. Segments and vias come from the wire paths, and
# patches only from the decoder, since the path walk does not return them.
set segments [dict create]
set lengths [dict create]
set vias [dict create]
set patches [dict create]
set routed 0
set unrouted 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  incr routed
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        dict incr vias "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      } else {
        set layer [[$shape getTechLayer] getName]
        dict incr segments $layer
        dict incr lengths $layer [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }

  # decoder op codes: 8 is a patch, 12 the end of the wire
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    if {$op == 8} {
      dict incr patches [[$decoder getLayer] getName]
    }
  }
}
set layer_lengths [dict map {layer length} $lengths {format %.1f [ord::dbu_to_microns $length]}]

set lines {}
lappend lines "\"generator\": \"scripts/tile_floorplan_report.tcl\""
lappend lines "\"design\": \"[$block getName]\""
lappend lines "\"database\": \"$::env(TILE_ODB)\""
lappend lines "\"die\": [box_json [$block getDieArea]]"
lappend lines "\"core\": [box_json [$block getCoreArea]]"
lappend lines "\"abstract\": $abstract"
lappend lines "\"partitions\": [json_list $partitions]"
lappend lines "\"ports\": [json_list $ports]"
lappend lines "\"signal_routing\": {\"routed_nets\": $routed, \"unrouted_nets\": $unrouted, \"segments\": [json_counts $segments], \"length_um\": [json_counts $layer_lengths], \"patches\": [json_counts $patches], \"vias\": [json_counts $vias]}"

set out [open $::env(FLOORPLAN_REPORT) w]
puts $out "{\n  [join $lines ",\n  "]\n}"
close $out
puts "tile floorplan report: $::env(FLOORPLAN_REPORT)"
