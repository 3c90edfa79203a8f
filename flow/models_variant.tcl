# ------------------------------------------------------------
# models_variant.tcl : timing model of one corner from a given SDC
# ------------------------------------------------------------

# The session of flow/write_views.tcl, with the SDC and the SPEF given
# by the caller, so that one constraint at a time can be left out:
# VIEW_SDC is the SDC to read, VIEW_SPEF the parasitics (empty: none),
# VIEW_MODEL the model written.

read_db $::env(FLOW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
}
write_timing_model -library_name variant $::env(VIEW_MODEL)
