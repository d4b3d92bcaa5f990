# Timing round of the ECO stage: the routed database, repaired on its own
# extraction (made in a session of its own) and routed again where the repair
# touched it. The result is this variant's 5_route.odb, from which the flow's
# fill, final report and GDS steps go on.
set eco_db eco_start
set eco_label eco_before
source flow/spmv_tile/eco_begin.tcl

set target [clock_eco::register_mean core_clk]
puts "clock_eco: registers' mean arrival $target"
set registers [clock_eco::port_registers core_clk $::tile::port_patterns]

# A leaf whose port registers came late once routed is fed again from an
# earlier net first, while every arrival is still extracted. On tile_r8 the
# packer's slot registers stood 42 to 60 ps late on leaves fed from one slow
# dealer-branch net, with no leaf within 60 um to move them to.
set fed [clock_eco::refeed_late_leaves core_clk $registers $target $::tile::eco_port_tolerance \
  $::tile::eco_port_tolerance $::tile::eco_port_good $::tile::clock_reach $::tile::eco_feed_slew {}]
lappend fed {*}[clock_eco::refeed_late_leaves core_clk $registers $target $::tile::eco_port_tolerance \
  $::tile::eco_port_tolerance $::tile::eco_port_good [expr {1.5 * $::tile::clock_reach}] $::tile::eco_feed_slew $fed]

# Leaves whose registers see more than eco_sink_slew once routed are cut
# before any register moves. The clock stage's port-register moves, which come
# after its own cut, can leave a leaf net 60 um long with 25 registers.
set split [clock_eco::split_slow_nets core_clk $::tile::eco_sink_slew $::tile::eco_sink_group]

# port registers that the clock stage left off the mean arrival once routed
set moved [clock_eco::move_port_registers $registers $target $::tile::eco_port_tolerance \
  $::tile::eco_port_good $::tile::clock_reach $::tile::leaf_capacity [concat $fed $split]]
# those left without a leaf try once more at half as far again
lappend moved {*}[clock_eco::move_port_registers $registers $target $::tile::eco_port_tolerance \
  $::tile::eco_port_good [expr {1.5 * $::tile::clock_reach}] $::tile::leaf_capacity [concat $fed $split $moved]]
clock_eco::delay_early_registers $registers $target $::tile::eco_port_tolerance $::tile::clock_delay_buffer \
  [concat $fed $split $moved]

# Shift links: each partition scan pin gets a buffer of the tile's beside it,
# as the partition's constraints assume (a BUFx4 driving each input, 2 fF on
# each output). The partition's scan-out buffer stands at its chain's last
# flop, and with the tile's wire and the next partition's input on it the links
# read up to 554 ps of slew at SS in flat timing, which the views do not show.
foreach lane $::tile::lanes {
  set inst [$block findInst $lane]
  set edge [ord::dbu_to_microns [[$inst getBBox] yMin]]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![string match scan_* $pin_name] || $pin_name in {scan_en scan_mode} || $net eq "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [expr {$edge - $::tile::scan_link_gap}]]
    set name [string map {[ _ ] {}} ${lane}_$pin_name]_link
    if {[string match scan_out* $pin_name]} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $::tile::scan_link_buffer \
        -location $location -buffer_name $name -net_name $name
    } else {
      insert_buffer -load_pins [get_pins [string map {[ \[ ] \]} $lane/$pin_name]] -buffer_cell $::tile::scan_link_buffer \
        -location $location -buffer_name $name -net_name $name
    }
  }
}
puts "eco: shift-link buffers [llength [get_cells u_lane*_scan_*_link*]]"

# scan_mode stands under case analysis in the flow's constraints, so no repair
# sees its port net, which spans the band from one side to the other. It is
# freed for the slew repair and held again after it.
# New nets have no extracted wires until the round is routed, so slew is
# repaired with a margin.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::tile::eco_slew_margin -verbose
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(TILE_ECO_SETUP_MARGIN) -repair_tns 100 -verbose

set eco_hold_margin $::env(TILE_ECO_HOLD_MARGIN)
set eco_hold_prefix eco_hold
set eco_label eco
source flow/spmv_tile/eco_hold.tcl

set eco_drc_report $::env(REPORTS_DIR)/5_route_drc_eco.rpt
set eco_neighbour_reach $::tile::eco_neighbour_reach
source flow/spmv_tile/eco_end.tcl
