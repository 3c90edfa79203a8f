# ------------------------------------------------------------
# post_cts.tcl : trunk balance, constraints on the tree, repair
# ------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]
if {[info exists ::env(CLOCK_MEMORY_GATES)] && $::env(CLOCK_MEMORY_GATES)} {
    source [file join [file dirname [info script]] memory_pads.tcl]
}
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which
# the SDC finds only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)

# Setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
