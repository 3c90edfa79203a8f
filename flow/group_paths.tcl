# ------------------------------------------------------------
# group_paths.tcl : worst setup paths by unit at the slow corner
# ------------------------------------------------------------

read_db $::env(FLOW_DB)
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# A database with its tree is timed on propagated clocks and the port
# budgets from the mean arrival, as sign-off times it
set built [expr {[llength [get_cells -quiet clkbuf_*]] > 0 || [llength [get_cells -quiet *clk_tree*]] > 0}]
set ::clock_tree_built $built
read_sdc $::env(FLOW_SDC)

set source $::env(GROUP_PARASITICS)
if {$source eq "placement"} {
    estimate_parasitics -placement
} elseif {$source eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    read_spef $source
}
puts "group paths: [file tail $::env(FLOW_DB)], ss_100C_1v60, parasitics $source, clock tree [expr {$built ? "propagated" : "ideal"}]"

# ------------------------------------------------------------
# Groups by the unit of the capturing register
# ------------------------------------------------------------

# The packer has no registers of its own, so it forms no group
set groups {}
foreach unit {
    sample_in resampler row_window kernel_pit kernel_bump noise_estimator
    threshold event_fifo config_regs reg_bridge
} {
    group_path -name $unit -to [get_cells u_${unit}.*]
    lappend groups $unit
}
group_path -name memories -to [get_cells u_*.u_macro]
group_path -name outputs -to [all_outputs]
lappend groups memories outputs

# ------------------------------------------------------------
# Summary
# ------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
report_tns

puts "group summary"
foreach group $groups {
    set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        continue
    }
    set path [lindex $paths 0]
    puts [format "  %-16s %8.3f  %s" $group [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

# Memory reads: from the falling edge at the macro to the capture
# register half a cycle later, on the memories' typical view
set reads [find_timing_paths -from [get_cells u_*.u_macro] -path_delay max -group_path_count 1]
set path [lindex [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $reads] 0]
puts [format "  %-16s %8.3f  %s" "memory reads" [get_property $path slack] [get_full_name [get_property $path endpoint]]]

# ------------------------------------------------------------
# Worst path of each group
# ------------------------------------------------------------

report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3

# ------------------------------------------------------------
# Event bus
# ------------------------------------------------------------

set event_inputs [get_ports evt_ready]

puts "event paths"
foreach {label pins} [list evt_ready $event_inputs evt_valid [get_ports evt_valid] evt_data [get_ports {evt_data[*]}]] {
    set direction [expr {$label eq "evt_ready" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $direction $pins -path_delay max -group_path_count 1] 0]
    puts [format "  %-16s %8.3f  %s" $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

report_checks -from $event_inputs -path_delay max -group_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
