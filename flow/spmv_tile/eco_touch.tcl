# Last round of the ECO stage: the timing round's routed tile on its own
# extraction, with the few misses that routing left mended in place. A spine
# net, closed to repair, whose loads see more slew than eco_touch_slew ps at
# the slow corner has its driver swapped for the same cell of a lower
# threshold voltage (same footprint); then setup and hold repair with small
# margins and the timing round's hold rules. Only the changed nets are routed
# again, and the result is this variant's 5_route.odb again.
set eco_db eco_timing
set eco_label eco_touch_before
source flow/spmv_tile/eco_begin.tcl

# A database with nothing left to mend passes through unchanged.
set spine_slews {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lappend spine_slews [clock_eco::load_slew $loads]
}
set worst_spine_slew [tcl::mathfunc::max 0.0 {*}$spine_slews]
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]

# clock-pin slew and port-register skew once routed
set target [clock_eco::register_mean core_clk]
set registers [clock_eco::port_registers core_clk $::tile::port_patterns]
set worst_clock_slew 0.0
foreach pin [tile_clock::sink_pins [[$block findBTerm core_clk] getNet]] {
  foreach transition {rise fall} {
    set slew [get_property $pin slew_max_$transition]
    if {$slew ne "" && $slew > $worst_clock_slew} {
      set worst_clock_slew $slew
    }
  }
}
set worst_skew 0.0
dict for {name pin} $registers {
  dict for {corner arrival} [tile_clock::corner_arrivals $pin] {
    set worst_skew [expr {max($worst_skew, abs($arrival - [dict get $target $corner]))}]
  }
}
puts [format "eco: setup %.1f ps, hold %.1f ps, worst spine slew %.1f ps, clock-pin slew %.1f ps, port-register skew %.1f ps" \
  $worst_setup $worst_hold $worst_spine_slew $worst_clock_slew $worst_skew]
if {$worst_setup >= 0 && $worst_hold >= 0 && $worst_spine_slew <= $::tile::eco_touch_slew
    && $worst_clock_slew <= $::tile::eco_sink_slew && $worst_skew <= $::tile::eco_port_tolerance} {
  puts "eco: nothing to mend"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  file copy -force $::env(RESULTS_DIR)/eco_timing.spef $::env(RESULTS_DIR)/eco_after.spef
  exit
}

set swapped 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} continue
  set slew [clock_eco::load_slew $loads]
  if {$slew <= $::tile::eco_touch_slew} continue
  set master [[$driver getMaster] getName]
  set faster [string map {_75t_R _75t_L _75t_L _75t_SL} $master]
  set faster_master [[ord::get_db] findMaster $faster]
  if {$faster eq $master || $faster_master eq "NULL"} {
    puts [format "eco: %s at %.1f ps, driver %s has no faster twin" [$net getName] $slew $master]
    continue
  }
  # the spine repeaters are barred from repair, and the twin keeps their slot
  set held [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  $driver swapMaster $faster_master
  $driver setDoNotTouch $held
  incr swapped
  puts [format "eco: %s at %.1f ps, driver %s now %s" [$net getName] $slew [$driver getName] $faster]
}
puts "eco: $swapped spine drivers swapped"

# Every repair here is timed without wires on the nets that it makes, and
# setup read 20 to 70 ps worse once they were routed. From the third pass on
# (TILE_ECO_TOUCH_SIZING 1 to 3) a pass therefore only cuts slow leaves, sizes
# cells for setup and repairs hold. From level 2 it first swaps the spine
# repeaters on failing paths and sizes with a margin for routing, and at level
# 3 it also buffers the clock pins of slow leaves that cannot be cut and
# repairs hold with the margin that flat timing across the partitions needs.
set sizing [expr {[info exists ::env(TILE_ECO_TOUCH_SIZING)] ? $::env(TILE_ECO_TOUCH_SIZING) : 0}]

# The timing round's leaf cuts, moves and new feeds were placed before their
# wires existed. Leaves and port registers that still miss once routed are
# mended as in the timing round, a late leaf being fed again when it is late
# at both corners and by more than eco_port_tolerance at one.
if {$sizing} {
  clock_eco::split_slow_nets core_clk $::tile::eco_sink_slew $::tile::eco_sink_group

  # spine repeaters on the failing setup paths take their lower-threshold twin
  set spine_swaps 0
  set margin $::tile::eco_touch_margin
  if {$sizing >= 3} {
    clock_eco::buffer_slow_sinks $::tile::eco_sink_slew $::tile::clock_delay_buffer
  }
  if {$sizing >= 2} {
    set margin $::tile::eco_sizing_margin
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
        if {$inst eq "NULL" || ![string match spine_repeater_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set faster_master [[ord::get_db] findMaster [string map {_75t_R _75t_L} $master]]
        if {![string match *_75t_R $master] || $faster_master eq "NULL"} continue
        $inst setDoNotTouch 0
        $inst swapMaster $faster_master
        $inst setDoNotTouch 1
        incr spine_swaps
      }
    }
  }
  puts "eco: $spine_swaps spine repeaters on failing paths swapped"
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
} else {
  set fed [clock_eco::refeed_late_leaves core_clk $registers $target 0.0 $::tile::eco_port_tolerance \
    $::tile::eco_port_good $::tile::clock_reach $::tile::eco_feed_slew {}]
  set split [clock_eco::split_slow_nets core_clk $::tile::eco_sink_slew $::tile::eco_sink_group]
  set moved [clock_eco::move_port_registers $registers $target $::tile::eco_port_tolerance \
    $::tile::eco_port_good $::tile::clock_reach $::tile::leaf_capacity [concat $fed $split]]
  clock_eco::delay_early_registers $registers $target $::tile::eco_port_tolerance $::tile::clock_delay_buffer \
    [concat $fed $split $moved]

  # The timing round's new nets had no extracted wires when it repaired slew: a
  # shift-link buffer at the first partition then read 330 ps at its input.
  repair_design -slew_margin $::tile::eco_slew_margin -verbose
  repair_timing -setup -setup_margin $::tile::eco_touch_margin -verbose
}
set eco_hold_margin [expr {$sizing >= 3 ? $::tile::eco_sizing_hold_margin : $::tile::eco_touch_margin}]
set eco_hold_prefix eco_touch_hold
set eco_label eco_touch
source flow/spmv_tile/eco_hold.tcl

set eco_drc_report $::env(REPORTS_DIR)/5_route_drc_eco_touch.rpt
set eco_neighbour_reach $::tile::eco_neighbour_reach
source flow/spmv_tile/eco_end.tcl
