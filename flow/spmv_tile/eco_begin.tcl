# Start of each round of the tile's ECO stage, sourced with eco_db (the
# database's name without suffix, extracted in a session of its own) and
# eco_label (the name of its timing summary) set: the database on its
# extraction, without fill, with the nets' pins and the cells' places noted so
# that the round's end finds what changed, and the global router ready to
# route the changed nets alone.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/spmv_tile/setup.tcl
source flow/lib/timing_summary.tcl
source flow/lib/tile_clock.tcl
source flow/lib/clock_repeat.tcl
source flow/lib/tile_clock_eco.tcl
source flow/lib/eco_nets.tcl

load_design $eco_db.odb $eco_db.sdc
set block [ord::get_db_block]
# The flow's stages bar the platform's unused cells themselves, and loading a
# database does not: without this, slew repair took a delay cell as a wire
# buffer (586 ps slew, 106 ps of setup lost).
set_dont_use $::env(DONT_USE_CELLS)

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_db.spef
}
timing_summary $eco_label

remove_fillers
set before_nets [eco_net_pins $block]
set before_insts [eco_inst_places $block]
source flow/spmv_tile/route_setup.tcl
global_route -start_incremental
