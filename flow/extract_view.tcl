# ------------------------------------------------------------
# extract_view.tcl : parasitics of the routed database, one corner
# ------------------------------------------------------------

read_db $::env(FLOW_DB)

# The rules file holds one model: maximum, nominal or minimum
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF)
