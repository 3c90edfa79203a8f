# ------------------------------------------------------------
# eco_timing.tcl : revision B timing at one corner and mode
# ------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
set corner   $::env(FLOW_CORNER)
set mode     $::env(FLOW_MODE)

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

# ------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------

read_db $::env(FLOW_DB)
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Parasitics extracted as sign-off extracts them (flow/extract_rc.tcl)
read_spef $::env(FLOW_SPEF)
set parasitics "extracted ([file tail $::env(FLOW_SPEF)])"

# ------------------------------------------------------------
# Port groups
# ------------------------------------------------------------

set groups [dict create \
    evt_ready   {from {evt_ready}} \
    evt_outputs {to   {evt_valid evt_data[*]}} \
    smp_inputs  {from {smp_valid smp_sot smp_sof smp_data[*]}}]

proc worst_path_slack {direction ports delay} {
    with_output_to_variable text {
        report_checks -$direction [get_ports $ports] -path_delay $delay \
            -format slack_only -digits 4
    }
    set text [string trim $text]
    if {![regexp -- {(-?[0-9]+\.[0-9]+)\s*$} $text -> slack]} {
        return ""
    }
    return $slack
}

# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

set failures 0
set lines {}
foreach delay {max min} {
    set side [expr {$delay eq "max" ? "setup" : "hold"}]
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    if {$wns < 0} {
        incr failures
    }
    lappend lines [format "timing %-5s %-13s %-5s wns %8.3f ns  tns %9.3f ns  %s" \
        $mode $corner $side $wns $tns [expr {$wns < 0 ? "FAIL" : "pass"}]]
}
dict for {name rule} $groups {
    lassign $rule direction ports
    foreach delay {max min} {
        set side [expr {$delay eq "max" ? "setup" : "hold"}]
        set slack [worst_path_slack $direction $ports $delay]
        if {$slack eq ""} {
            lappend lines [format "port   %-5s %-13s %-5s %-12s no path  FAIL" $mode $corner $side $name]
            incr failures
            continue
        }
        lappend lines [format "port   %-5s %-13s %-5s %-12s slack %8.3f ns  %s" \
            $mode $corner $side $name $slack [expr {$slack < 0 ? "FAIL" : "pass"}]]
        if {$slack < 0} {
            incr failures
        }
    }
}

# Slew and load limits
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -violators
}
set violations [regexp -all -line {VIOLATED} $limits]
lappend lines [format "limits %-5s %-13s slew and load violations %d  %s" \
    $mode $corner $violations [expr {$violations ? "FAIL" : "pass"}]]
if {$violations} {
    incr failures
}

# ------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------

foreach delay {max min} {
    puts "worst path: design, $delay"
    report_checks -path_delay $delay -fields {slew cap fanout} -digits 3
}
dict for {name rule} $groups {
    lassign $rule direction ports
    foreach delay {max min} {
        puts "worst path: $name, $delay"
        report_checks -$direction [get_ports $ports] -path_delay $delay \
            -fields {slew cap fanout} -digits 3
    }
}
if {$violations} {
    puts $limits
}

puts "timing figures: [file tail $::env(FLOW_DB)], mode $mode, corner $corner, $parasitics parasitics"
foreach line $lines {
    puts $line
}
if {$failures} {
    puts "timing figures: $failures checks failed"
    exit 1
}
puts "timing figures: all checks met"
