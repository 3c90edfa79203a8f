# ------------------------------------------------------------
# report_timing.tcl : placed timing at the slow corner
# ------------------------------------------------------------

read_db $::env(FLOW_DB)
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_sdc $::env(FLOW_SDC)

# Wires by their placed length; clocks stay ideal until the tree is built
estimate_parasitics -placement

# ------------------------------------------------------------
# Summary
# ------------------------------------------------------------

puts "mode [file rootname [file tail $::env(FLOW_SDC)]], corner ss_100C_1v60, placed, ideal clocks"
report_wns
report_tns
report_worst_slack -min
report_clock_min_period

# ------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
