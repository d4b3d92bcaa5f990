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
puts [format "eco: setup %.1f ps, hold %.1f ps, worst spine slew %.1f ps" $worst_setup $worst_hold $worst_spine_slew]
if {$worst_setup >= 0 && $worst_hold >= 0 && $worst_spine_slew <= $::tile::eco_touch_slew} {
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
  $driver swapMaster $faster_master
  incr swapped
  puts [format "eco: %s at %.1f ps, driver %s now %s" [$net getName] $slew [$driver getName] $faster]
}
puts "eco: $swapped spine drivers swapped"

repair_timing -setup -setup_margin $::tile::eco_touch_margin -verbose
set eco_hold_margin $::tile::eco_touch_margin
set eco_hold_prefix eco_touch_hold
set eco_label eco_touch
source flow/spmv_tile/eco_hold.tcl

set eco_drc_report $::env(REPORTS_DIR)/5_route_drc_eco_touch.rpt
set eco_neighbour_reach $::tile::eco_neighbour_reach
source flow/spmv_tile/eco_end.tcl
