# Parasitics of a routed database for flow/eco.tcl

# The extraction runs in a session of its own. extract_parasitics rewrites the
# wires in memory, and a detailed_route later in the same session then finds
# the pins of most routed nets unconnected (DRT-0206).
source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(ECO_DATABASE)

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(ECO_SPEF)
