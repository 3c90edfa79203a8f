# ------------------------------------------------------------
# clock_report.tcl : insertion delay and skew at one corner
# ------------------------------------------------------------

# Figures of each clock at the corner whose views alone are loaded:
# insertion delay is the latest clock arrival at a register or memory
# clock pin, late derate included; skew is the spread of those late
# arrivals, and of the early ones, whichever is larger. Port registers
# and memory clock pins count with the rest and are also shown apart.
# Exits 1 where a clock passes either limit.

source [file join [file dirname [info script]] common.tcl]

set insertion_limit $::env(CLOCK_MAX_INSERTION)
set skew_limit      $::env(CLOCK_MAX_SKEW)
set platform        $::env(FLOW_HOME)/platforms/sky130hd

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

# A routed database is timed on the parasitics extracted as sign-off
# extracts them (flow/extract_rc.tcl); one that is not routed yet, on
# the placement estimate.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    if {![info exists ::env(FLOW_SPEF)] || $::env(FLOW_SPEF) eq ""} {
        puts "Error: the database is routed, and no extracted SPEF is given"
        exit 1
    }
    read_spef $::env(FLOW_SPEF)
    set parasitics "extracted ([file tail $::env(FLOW_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------
# Port registers and memories
# ------------------------------------------------------------

# The timer's name of a database instance, without the escapes
proc timer_name {inst} {
    return [get_full_name [get_cells [$inst getName]]]
}

# Registers that take an input port, or drive an output port, through
# buffers and inverters only
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    lassign [net_source $net] kind source
    if {$kind eq "cell" && [is_flop $source]} {
        dict set port_registers [timer_name $source] 1
    }
}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL" && [lindex [net_source [$data getNet]] 0] eq "port"} {
        dict set port_registers [timer_name $inst] 1
    }
}

set memories [dict create]
foreach inst [sram_instances] {
    dict set memories [timer_name $inst] 1
}

# ------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set failures 0
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set late  {}
    set early {}
    set port_late {}
    set memory_late {}
    set latest ""
    set tied 0
    foreach pin [all_registers -clock $name -clock_pins] {
        set late_time  [get_property $pin arrival_max_rise]
        set early_time [get_property $pin arrival_min_rise]

        # An idle memory port's clock pin is tied low and has no arrival
        if {$late_time eq "-INF" || $late_time eq "-inf" || abs($late_time) > 1e6} {
            set net [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]] getNet]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match "*__conb_*" [[[$driver getInst] getMaster] getName]]} {
                incr tied
                continue
            }
            puts "FAIL  [get_full_name $pin] has no arrival of $name"
            incr failures
            continue
        }
        lappend late  $late_time
        lappend early $early_time
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $port_registers $inst]} {
            lappend port_late $late_time
        }
        if {[dict exists $memories $inst]} {
            lappend memory_late $late_time
        }
        if {$latest eq "" || $late_time > [lindex $latest 0]} {
            set latest [list $late_time [get_full_name $pin]]
        }
    }
    set insertion [tcl::mathfunc::max {*}$late]
    set skew      [expr {max([spread $late], [spread $early])}]
    set verdict   [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        incr failures
    }
    lappend lines [format "clock %-8s %-13s sinks %5d  insertion %.3f ns (limit %.2f)  skew %.3f ns (limit %.2f)  %s" \
        $name $::env(FLOW_CORNER) [llength $late] $insertion $insertion_limit $skew $skew_limit $verdict]
    lappend lines [format "    late arrivals %.3f to %.3f ns, mean %.3f; early %.3f to %.3f ns; latest at %s" \
        [tcl::mathfunc::min {*}$late] $insertion [mean $late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [lindex $latest 1]]
    if {$port_late ne {}} {
        lappend lines [format "    port registers %4d  late %.3f to %.3f ns, mean %.3f, farthest %.3f ns from the clock's mean" \
            [llength $port_late] [tcl::mathfunc::min {*}$port_late] [tcl::mathfunc::max {*}$port_late] [mean $port_late] \
            [expr {max([tcl::mathfunc::max {*}$port_late] - [mean $late], [mean $late] - [tcl::mathfunc::min {*}$port_late])}]]
    }
    if {$memory_late ne {}} {
        lappend lines [format "    memory pins    %4d  late %.3f to %.3f ns" \
            [llength $memory_late] [tcl::mathfunc::min {*}$memory_late] [tcl::mathfunc::max {*}$memory_late]]
    }
    if {$tied > 0} {
        lappend lines [format "    tied pins      %4d  idle memory clock pins, no arrival" $tied]
    }
}

# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

puts "clock figures: [file tail $::env(FLOW_DB)], corner $::env(FLOW_CORNER), $parasitics parasitics"
foreach line $lines {
    puts $line
}
if {$failures} {
    puts "clock figures: $failures clocks over a limit"
    exit 1
}
puts "clock figures: all clocks within limits"
