# ------------------------------------------------------------
# write_def.tcl : placed database to DEF
# ------------------------------------------------------------

read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
