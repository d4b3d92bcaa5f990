# End of the timing and last rounds of the tile's ECO stage, sourced with
# eco_drc_report and eco_neighbour_reach set: the changed nets routed again, the routed database kept
# before fill in case a later step stops, fill, and the variant's 5_route.odb
# written before its extraction (which rewrites the wires) and timed on it.
eco_route $block $before_nets $before_insts $::env(TILE_ECO_ACCESS_PINS) $eco_neighbour_reach \
  $eco_drc_report
write_db $::env(RESULTS_DIR)/eco_routed.odb
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_after.spef
}
timing_summary eco_after
