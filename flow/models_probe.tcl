# ------------------------------------------------------------
# models_probe.tcl : where the late clock-to-output tables differ
# ------------------------------------------------------------

# In a session like the one that writes the timing model (the routed
# database, the corner's cell and memory views, the model SDC and the
# view SPEF):
# - a model is written with the derates removed, to show whether they
#   reach the clock-to-output tables;
# - the timer gives the arrival at each probed output from the clock's
#   rising edge at 0, late and early, with no derate and no load, at
#   clock slews on the model's slew axis.

set ports [split $::env(PROBE_PORTS)]
set slews {0 0.01 0.028173 0.629961}

read_db $::env(FLOW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

foreach clock [all_clocks] {
    if {[lindex [$clock waveform] 0] != 0} {
        puts "probe: clock [get_name $clock] does not rise at 0"
        exit 1
    }
}

unset_timing_derate
write_timing_model -library_name probe $::env(PROBE_MODEL)

set_load 0 [all_outputs]
foreach slew $slews {
    set_input_transition $slew [get_ports {clk reg_clk}]
    foreach port $ports {
        foreach rf {rise fall} {
            set line [format "probe %-14s cell_%-4s clock slew %-8s" $port $rf $slew]
            foreach min_max {max min} group {late early} {
                set paths [find_timing_paths -to [get_ports $port] -${rf}_to [get_ports $port] \
                    -path_delay $min_max -unconstrained]
                if {[llength $paths] == 0} {
                    puts "probe: no path to $port"
                    exit 1
                }
                append line [format " %s %.5f" $group [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]]
            }
            puts $line
        }
    }
}
