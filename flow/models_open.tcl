# ------------------------------------------------------------
# models_open.tcl : the open timer's model of one corner
# ------------------------------------------------------------

# The open timer's own timing model from the view netlist, the view
# SPEF and the model SDC, to compare its clock-to-output values with
# the flow's model at the same ports.

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design defect_detector
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name open $::env(PROBE_MODEL)
