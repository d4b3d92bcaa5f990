# Clock arrival at each partition's spine registers against the arrival at its
# port registers, which is the arrival at the partition's clock pin plus the
# mean port-register latency of the partition's view of this one corner; the
# port registers' skew from the mean arrival of every core_clk register, the
# slew at the registers' clock pins and at the leaf buffers' inputs, and the
# buffers of the builder's own clock-net repair left in the tree. TILE_CLOCK_STAGE
# names the database: 4_cts on placement parasitics, or 6_final on its
# extraction for the corner.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/spmv_tile/setup.tcl
source flow/lib/clock_latency.tcl
source flow/lib/tile_clock.tcl
source flow/lib/clock_repeat.tcl
source flow/lib/tile_clock_eco.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "tile_clock_report: load one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set stage [expr {[info exists ::env(TILE_CLOCK_STAGE)] ? $::env(TILE_CLOCK_STAGE) : "4_cts"}]
load_design $stage.odb $stage.sdc
if {$stage eq "4_cts"} {
  set parasitics "placement parasitics"
  estimate_parasitics -placement
} else {
  set parasitics "extracted parasitics"
  read_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
}
set_propagated_clock [all_clocks]

set summary $::env(TILE_LANE_REPORTS)/abstract_latency_$corner.txt
set channel [open $summary]
set text [read $channel]
close $channel
if {![regexp {clock latency mean ([-0-9.]+) ps} $text -> lane_latency]} {
  error "no port-register latency in $summary"
}

# spine registers by partition, as the floorplan placed them
set spine_registers {}
set channel [open $::env(REPORTS_DIR)/tile_spine.txt]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 6} {
    dict set spine_registers [lindex $line 2] [lindex $line 0]
  }
}
close $channel

set by_lane {}
set others {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $spine_registers $name]} {
    dict lappend by_lane [dict get $spine_registers $name] [clock_latency $pin]
  } else {
    lappend others [clock_latency $pin]
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set out [open $::env(REPORTS_DIR)/tile_clock_${stage}_$corner.txt w]
puts $out [format "corner %s, %s of %s, port-register latency of the view %.1f ps" $corner $parasitics $stage $lane_latency]
puts $out [format "other registers %d, latency mean %.1f ps, earliest %.1f, latest %.1f" [llength $others] \
  [mean $others] [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
dict for {lane latencies} $by_lane {
  set pin_latency [clock_latency [get_pins $lane/core_clk]]
  set target [expr {$pin_latency + $lane_latency}]
  puts $out [format "%s clock pin %.1f ps, port registers %.1f ps; spine registers %d, mean %.1f (%+.1f), earliest %.1f, latest %.1f" \
    $lane $pin_latency $target [llength $latencies] [mean $latencies] [expr {[mean $latencies] - $target}] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# port registers against the mean of every core_clk register, as the port
# budgets count
set core_pins [tile_clock::sink_pins [[[ord::get_db_block] findBTerm core_clk] getNet]]
set mean [mean [lmap pin $core_pins {clock_latency $pin}]]
set ports [clock_eco::port_registers core_clk $::tile::port_patterns]
set offsets [lmap pin [dict values $ports] {expr {[clock_latency $pin] - $mean}}]
set over [llength [lmap offset $offsets {expr {abs($offset) > $::tile::port_skew_limit ? 1 : [continue]}}]]
puts $out [format "port registers %d against the mean %.1f ps of %d core_clk registers: earliest %+.1f, latest %+.1f, %d over %.1f ps" \
  [dict size $ports] $mean [llength $core_pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
  $over $::tile::port_skew_limit]
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap {name pin} $ports {list [expr {abs([clock_latency $pin] - $mean)}] $name}]] 0 2] {
  puts $out [format "  %s %.1f ps off" [lindex $entry 1] [lindex $entry 0]]
}
set fabric [clock_eco::port_registers core_clk $::tile::fabric_input_patterns]
puts $out [format "fabric input registers %d: mean %+.1f ps from the mean" [dict size $fabric] \
  [mean [lmap pin [dict values $fabric] {expr {[clock_latency $pin] - $mean}}]]]

# slew at the registers' clock pins, and at the inputs of the buffers that
# drive them
set slews [lmap pin [all_registers -clock_pins] {get_property $pin slew_max}]
set leaf_inputs {}
set repair_buffers 0
foreach net [concat [clock_nets_below core_clk] [clock_nets_below mgmt_clk]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match wire* [$inst getName]]} {
      incr repair_buffers
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [lmap other [$output getITerms] {expr {[[[$other getInst] getMaster] isSequential] ? 1 : [continue]}}]] > 0} {
      lappend leaf_inputs [get_property [get_pins "[$inst getName]/A"] slew_max]
    }
  }
}
puts $out [format "register clock pins %d: slew at most %.1f ps, %d over %.1f ps; leaf buffer inputs %d: slew at most %.1f ps" \
  [llength $slews] [tcl::mathfunc::max {*}$slews] [llength [lmap slew $slews {expr {$slew > $::tile::clock_pin_slew_limit ? 1 : [continue]}}]] \
  $::tile::clock_pin_slew_limit [llength $leaf_inputs] [tcl::mathfunc::max {*}$leaf_inputs]]
puts $out "buffers of the builder's clock-net repair in the tree: $repair_buffers"
puts $out [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
close $out
puts [exec cat $::env(REPORTS_DIR)/tile_clock_${stage}_$corner.txt]
