# ------------------------------------------------------------
# write_views.tcl : timing model of one corner
# ------------------------------------------------------------

# One session for each corner: with several corners loaded, a timing
# model gets the slow corner's clock-to-output at the fast one too.
set corner $::env(VIEW_CORNER)
set model  $::env(VIEW_MODEL)

read_db $::env(FLOW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# The hand-off SDC without its driving cells, which would otherwise be
# counted into every arc of the model
set model_sdc [file join [file dirname $model] model_$corner.sdc]
set sdc_in  [open $::env(VIEW_SDC)]
set sdc_out [open $model_sdc w]
puts $sdc_out "# Written by flow/write_views.tcl from $::env(VIEW_SDC) without its driving cells"
foreach line [split [read $sdc_in] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

read_sdc $model_sdc
read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------
# Model
# ------------------------------------------------------------

write_timing_model -library_name defect_detector_$corner $model
