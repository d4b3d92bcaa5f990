source flow/spmv_tile/setup.tcl
source flow/lib/tile_clock.tcl
source flow/lib/clock_repeat.tcl
source flow/lib/clock_leaves.tcl
source flow/lib/macro_clocks.tcl
source flow/lib/scan.tcl

# The tree's leaf buffers stand at its branch points, which in the band can lie
# 100 um from their registers. Such a register moves to a nearer leaf that has
# room, because a leaf loaded with 60 registers gives 100 ps of clock-pin slew.
clock_leaves_regroup 30 $::tile::leaf_capacity

# long tree wires, such as the branches up the spine channels, get repeaters
clock_repeat_long_nets core_clk $::tile::clock_repeat_length $::tile::clock_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf buffers' input slew is bounded before the tree is balanced: a tree net
# that feeds buffers and gives them more than clock_inner_slew at SS is cut
# among copies of its driver. The builder's repair of long clock nets left one
# BUFx24 feeding 30 leaf buffers at 137 to 198 ps, whose registers came late
# at FF only.
source flow/lib/tile_clock_eco.tcl
clock_eco::split_slow_nets core_clk $::tile::clock_inner_slew $::tile::clock_inner_group buffers
estimate_parasitics -placement

# The tree builder balances each clock gate as a sink of its own, and its
# branches into the channels between the partitions arrive late at the spine
# registers. Each gate, each subtree that holds spine registers, and then each
# leaf buffer that still misses the mean arrival of the tree's registers is fed
# again from the tree net that makes up the miss at both corners.
set registers [tile_clock::sink_pins [[[ord::get_db_block] findBTerm core_clk] getNet]]
set target [tile_clock::mean_arrivals $registers]
puts "tile_clock: [llength $registers] registers, mean arrival $target"
tile_clock::rejoin_gates core_clk $target $::tile::clock_reach
tile_clock::rejoin_subtrees core_clk $target u_spine* 0.9 32 $::tile::clock_reach
# The fabric inputs' minimum delay is 0 ps from the mean arrival, so the
# registers that capture them aim fabric_input_lead ps before it, which covers
# their hold time and the hold uncertainty without delay cells.
set fabric_inputs {}
dict for {name pin} [clock_eco::port_registers core_clk $::tile::fabric_input_patterns] {
  dict set fabric_inputs [get_full_name $pin] 1
}
puts "tile_clock: [dict size $fabric_inputs] fabric input registers lead by $::tile::fabric_input_lead ps"
tile_clock::balance_leaves core_clk $target $::tile::leaf_tolerance $::tile::clock_reach \
  $::tile::clock_inner_slew $fabric_inputs $::tile::fabric_input_lead
tile_clock::remove_idle_buffers

# accumulator banks beside the band's registers
macro_clocks_attach $::tile_bank_clocks core_clk

# The partitions' clock pins join the tree one port-register latency ahead of
# their spine registers, in each corner, as the partition's views of that
# corner give the latency.
set lane_latency {}
foreach corner $::env(CORNERS) {
  set summary $::env(TILE_LANE_REPORTS)/abstract_latency_$corner.txt
  set channel [open $summary]
  if {![regexp {clock latency mean ([-0-9.]+) ps} [read $channel] -> latency]} {
    error "no port-register latency in $summary"
  }
  close $channel
  dict set lane_latency $corner $latency
}
estimate_parasitics -placement
tile_clock::attach $::tile_lane_clocks core_clk $::env(REPORTS_DIR)/tile_spine.txt $lane_latency \
  $::tile::clock_buffer $::tile::clock_buffer_delay
puts "tile_clock: registers after the joins [tile_clock::mean_arrivals $registers]"

# Clock-pin slew and port-register skew are met here, on the placement's wires
# and with room for routing: a leaf whose registers see more than
# clock_sink_slew at SS is cut among copies of its buffer, and a port register
# more than clock_port_tolerance off the registers' mean arrival moves to a
# nearer leaf or, when early, behind a buffer of its own.
estimate_parasitics -placement
clock_eco::split_slow_nets core_clk $::tile::clock_sink_slew $::tile::clock_sink_group
estimate_parasitics -placement
# Each leaf cut hangs one more buffer on its feed. A tree net that gives its
# buffers more than clock_inner_slew is cut again before the port registers are
# placed on the tree: such nets, 150 to 169 ps on the placement's wires, read
# twice that once routed.
clock_eco::split_slow_nets core_clk $::tile::clock_inner_slew $::tile::clock_inner_group buffers
estimate_parasitics -placement
set target [clock_eco::register_mean core_clk]
set port_registers [clock_eco::port_registers core_clk $::tile::port_patterns]
puts "tile_clock: [dict size $port_registers] port registers, mean arrival $target"
clock_eco::move_port_registers $port_registers $target $::tile::clock_port_tolerance $::tile::clock_port_good \
  $::tile::clock_reach $::tile::leaf_capacity {}
estimate_parasitics -placement
# those left without a leaf try once more at half as far again, as the ECO's
# timing round does: a register-port counter stood 103 ps late with no leaf
# within 40 um
clock_eco::move_port_registers $port_registers $target $::tile::clock_port_tolerance $::tile::clock_port_good \
  [expr {1.5 * $::tile::clock_reach}] $::tile::leaf_capacity {}
estimate_parasitics -placement
clock_eco::delay_early_registers $port_registers $target $::tile::clock_port_tolerance $::tile::clock_delay_buffer {}
estimate_parasitics -placement
# a leaf that took registers from up to 60 um away is cut again, and a tree
# net that the cuts slowed too
clock_eco::split_slow_nets core_clk $::tile::clock_sink_slew $::tile::clock_sink_group
estimate_parasitics -placement
clock_eco::split_slow_nets core_clk $::tile::clock_inner_slew $::tile::clock_inner_group buffers
estimate_parasitics -placement
puts "tile_clock: registers after the port registers [tile_clock::mean_arrivals $registers]"

# Chains threaded again by clock leaf, along their course: ordered by arrival,
# their wires crossed the spine channels and global routing overflowed there
# (1,198 edges). The core segments start at the last partition's scan outputs,
# and the management chain at its port.
set last_lane [[ord::get_db_block] findInst [lindex $::tile::lanes end]]
set heads {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend heads [[$last_lane findITerm "scan_out\[$chain\]"] getNet]
}
lappend heads [[[ord::get_db_block] findBTerm "scan_in\[8\]"] getNet]
scan_relink_by_leaf $heads $::env(REPORTS_DIR)/scan_leaves.txt

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before the repair.
# SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement
unset_dont_use [get_lib_cells $::tile::hold_cells]
set_dont_touch [get_cells spine_repeater_*]
set_dont_touch [get_nets -of_objects [get_pins spine_repeater_*/A]]
repair_timing_helper
detailed_placement
