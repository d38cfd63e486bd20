# Extraction for an ECO session (eco_setup.tcl), in a session of its own,
# since extract_parasitics drops the router's patches from the database that
# it runs on. It writes the SPEF and no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_route.sdc
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(ECO_EXTRACT_SPEF)
