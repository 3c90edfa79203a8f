# ------------------------------------------------------------
# write_views.tcl : hand-off views of one corner
# ------------------------------------------------------------

# One session for each corner: with several corners loaded, a timing
# model gets the slow corner's clock-to-output at the fast one too.
set corner    $::env(VIEW_CORNER)
set view_dir  $::env(VIEW_DIR)
file mkdir $view_dir

read_db $::env(FLOW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $view_dir/defect_detector_$corner.spef

# ------------------------------------------------------------
# Timing model
# ------------------------------------------------------------

# The SDC without its driving cells, which would otherwise be counted
# into every arc of the model
set sdc_in  [open $::env(VIEW_SDC)]
set sdc_out [open $view_dir/model_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc $view_dir/model_$corner.sdc
read_spef $view_dir/defect_detector_$corner.spef
write_timing_model -library_name defect_detector_$corner $view_dir/defect_detector_$corner.lib

# ------------------------------------------------------------
# Corner-free views, written once
# ------------------------------------------------------------

if {$corner eq $::env(VIEW_FIRST_CORNER)} {
    write_abstract_lef -bloat_occupied_layers $view_dir/defect_detector.lef
    write_verilog $view_dir/defect_detector.v
}
