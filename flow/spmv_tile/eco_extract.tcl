source $::env(SCRIPTS_DIR)/load.tcl

# Extraction of one of the ECO stage's databases (TILE_ECO_DB, without its
# suffix), in a session of its own: the extractor rewrites every wire of the
# database it runs on, after which an incremental route no longer joins the
# old wires.
set name $::env(TILE_ECO_DB)
load_design $name.odb $name.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$name.spef
