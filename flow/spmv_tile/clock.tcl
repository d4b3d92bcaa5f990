source flow/spmv_tile/setup.tcl
source flow/lib/tile_clock.tcl
source flow/lib/clock_leaves.tcl
source flow/lib/macro_clocks.tcl

# The tree's leaf buffers stand at its branch points, which in the band can lie
# 100 um from their registers. Such a register moves to a nearer leaf that has
# room, because a leaf loaded with 60 registers gives 100 ps of clock-pin slew.
clock_leaves_regroup 30 $::tile::leaf_capacity

# long tree wires, such as the branches up the spine channels, get repeaters
tile_clock::repeat_long_nets core_clk $::tile::clock_repeat_length $::tile::clock_buffer
set_propagated_clock [all_clocks]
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
tile_clock::balance_leaves core_clk $target $::tile::leaf_tolerance $::tile::clock_reach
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

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before the repair.
# SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement
unset_dont_use [get_lib_cells $::tile::hold_cells]
repair_timing_helper
detailed_placement
