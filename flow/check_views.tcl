# ------------------------------------------------------------
# check_views.tcl : hand-off SDC timed on the views, one corner
# ------------------------------------------------------------

# The integrator's session: the view netlist, the kit's Liberty of one
# corner and the memory's, the view SPEF and the hand-off SDC, and no
# file of the project or of sign-off.

set label "$::env(VIEW_REVISION) $::env(VIEW_MODE) $::env(VIEW_CORNER)"
set failures {}

proc fail {reason} {
    lappend ::failures $reason
    puts "views-check $::label: FAIL $reason"
}

# Runs a script with its output kept; warnings and errors in it fail
proc reading {what script} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        puts $message
        fail "$what: $message"
    }
    foreach line [split $text "\n"] {
        if {[regexp {^(Warning|Error)} $line]} {
            fail "$what: $line"
        }
    }
    return [expr {!$status}]
}

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

set read [expr {
    [reading "Liberty" {
        foreach lib $::env(VIEW_LIBS) {
            read_liberty $lib
        }
    }] &&
    [reading "netlist" {
        read_verilog $::env(VIEW_NETLIST)
        link_design defect_detector
    }] &&
    [reading "SPEF" {
        read_spef $::env(VIEW_SPEF)
    }] &&
    [reading "SDC" {
        read_sdc $::env(VIEW_SDC)
    }]
}]
if {!$read} {
    puts "views-check $::label: views not read"
    exit 1
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

puts "check_setup -verbose:"
check_setup -verbose

# Every endpoint and clock as it should be
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks -no_output_delay
set text [sta::redirect_string_end]
if {[string trim $text] ne ""} {
    fail "check_setup: [string trim $text]"
}

# An unused memory port's clock pin is tied low and listed as
# unclocked; such a pin is accepted when a tie cell drives its net
sta::redirect_string_begin
check_setup -verbose -no_clock
set text [sta::redirect_string_end]
set expected 0
set tied 0
foreach line [split $text "\n"] {
    if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> count]} {
        set expected $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
        if {[llength $drivers] == 1 && [string match "*__conb_*" [get_property [get_cells -of_objects $drivers] ref_name]]} {
            incr tied
        } else {
            fail "check_setup: unclocked register pin $name"
        }
    } elseif {[string trim $line] ne ""} {
        fail "check_setup: unparsed line: $line"
    }
}
if {$tied > 0 && $tied != $expected} {
    fail "check_setup: $tied tied of $expected unclocked pins"
}
puts "tied clock pins: $tied"

# ------------------------------------------------------------
# Slack
# ------------------------------------------------------------

report_checks -path_delay max -digits 3 -group_path_count 1
report_checks -path_delay min -digits 3 -group_path_count 1
report_tns -digits 3

# Worst slack of the paths from each input and to each output, by bus
proc port_slack {ports direction delay} {
    set ends [find_timing_paths -$direction $ports -path_delay $delay -sort_by_slack -group_path_count 1]
    if {$ends eq {}} {
        return "-"
    }
    return [format %+.3f [get_property [lindex $ends 0] slack]]
}

puts "port paths:"
foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
    set buses [dict create]
    foreach port $ports {
        dict lappend buses [regsub {\[[0-9]+\]$} [get_full_name $port] ""] $port
    }
    foreach bus [lsort [dict keys $buses]] {
        set members [dict get $buses $bus]
        puts [format "    %-5s %-12s setup %8s  hold %8s" $direction $bus \
            [port_slack $members $direction max] [port_slack $members $direction min]]
    }
}

# A port that carries data has a setup check, whatever check_setup
# counts: an output with only a hold delay, or an input with neither
# delay nor bound, has none. Clock sources and ports held by case
# analysis carry no data.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
        continue
    }
    set direction [expr {[get_property $port direction] eq "output" ? "to" : "from"}]
    if {[port_slack [list $port] $direction max] eq "-"} {
        fail "port $name has no setup check"
    }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < 0} {
    fail [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
    fail [format "hold slack %.3f ns" $hold]
}

set verdict [expr {$failures eq {} ? "pass" : "FAIL"}]
puts [format "views-check %s: setup %+.3f ns, hold %+.3f ns, %s" $label $setup $hold $verdict]
exit [expr {$failures eq {} ? 0 : 1}]
