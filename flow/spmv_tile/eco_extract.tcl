source $::env(SCRIPTS_DIR)/load.tcl

# Extraction of the ECO's starting database, in a session of its own: the
# extractor rewrites every wire of the database it runs on, after which an
# incremental route no longer joins the old wires.
load_design eco_start.odb eco_start.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
