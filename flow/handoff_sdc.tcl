# ------------------------------------------------------------
# handoff_sdc.tcl : stand-alone SDC of one mode, from sign-off's
# ------------------------------------------------------------

# Sign-off reads each mode one corner a session, and at_mean_arrival
# then takes as the budgets' reference the register nearest the clock's
# mean arrival at that corner. One hand-off SDC serves every corner, so
# all three are loaded here and at_mean_arrival takes the register
# nearest the mean at all of them together.

source [file join [file dirname [info script]] common.tcl]

set corners    $::env(VIEW_CORNERS)
set sdc_in     $::env(VIEW_SDC_IN)
set sdc_out    $::env(VIEW_SDC_OUT)
set revision   $::env(VIEW_REVISION)
set mode       [file rootname [file tail $sdc_out]]

# ------------------------------------------------------------
# Routed design at every corner
# ------------------------------------------------------------

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners cell_lib $::env(VIEW_CELL_LIBS) {
    read_liberty -corner $corner $cell_lib
    foreach lib $::env(VIEW_MACRO_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_def $::env(VIEW_DEF)
foreach corner $corners spef $::env(VIEW_SPEFS) {
    read_spef -corner $corner $spef
}

# ------------------------------------------------------------
# Mode as sign-off reads it
# ------------------------------------------------------------

set sdc_file [open $sdc_in]
set sdc_text [read $sdc_file]
close $sdc_file

# Flow switches that the SDC reads; sign-off leaves them all unset
set switches [lsort -unique [regexp -all -inline {::env\(\w+\)} $sdc_text]]
set switches [lmap switch $switches { string range $switch 6 end-1 }]
foreach switch $switches {
    if {[info exists ::env($switch)]} {
        unset ::env($switch)
    }
}

set ::clock_tree_built 1
read_sdc $sdc_in

# ------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------

proc timer_name {inst} {
    return [get_full_name [get_cells [$inst getName]]]
}

# Registers that take an input port, or drive an output port, through
# buffers and inverters only, as the clock report counts them
set block [ord::get_db_block]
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

# Rising arrival of a clock at a pin, midway between early and late
proc arrival {clock pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

proc port_register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $::port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Name for get_pins, with the bus brackets of flattened names escaped
proc pin_pattern {pin} {
    return [string map {[ \\[ ] \\]} [get_full_name $pin]]
}

# Comment and assignment in place of at_mean_arrival for one clock
proc reference_lines {variable clock} {
    lassign [at_mean_arrival $clock] -> name -> pin
    if {$pin eq ""} {
        error "at_mean_arrival gave $clock no reference pin; the clock is not propagated"
    }
    set port_pins [port_register_pins $clock]
    set lines [list \
        "# Budgets on $clock count from its arrival at the clock pin of the" \
        "# register below, the one nearest the clock's mean arrival at all" \
        "# corners together. Sign-off, one corner a session, takes the nearest" \
        "# at that corner. Arrivals in ns on the routed database's extracted" \
        "# parasitics, each midway between early and late:" \
        "#" \
        [format "#   %-14s %-11s %-18s %s" Corner Reference "Mean of registers" \
            "Mean of [llength $port_pins] port registers"]]
    foreach corner $::corners {
        set port_mean "-"
        if {$port_pins ne {}} {
            set port_mean [format %.3f [mean [lmap pin_ $port_pins { arrival $clock $pin_ $corner }]]]
        }
        lappend lines [format "#   %-14s %-11.3f %-18.3f %s" $corner [arrival $clock $pin $corner] \
            [mean_clock_arrival $clock $corner] $port_mean]
    }
    lappend lines "set $variable \[list -clock $clock -reference_pin \[get_pins {[pin_pattern $pin]}\]\]"
    return $lines
}

# ------------------------------------------------------------
# Settling the text
# ------------------------------------------------------------

# Comments, blank lines and whole commands, in order
proc sdc_items {text} {
    set items {}
    set buffer ""
    foreach line [split $text "\n"] {
        if {$buffer eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq ""} {
                lappend items [list blank ""]
                continue
            }
            if {[string index $trimmed 0] eq "#"} {
                lappend items [list comment $line]
                continue
            }
            set buffer $line
        } else {
            append buffer "\n" $line
        }
        if {[info complete "$buffer\n"]} {
            lappend items [list command $buffer]
            set buffer ""
        }
    }
    if {$buffer ne ""} {
        error "$::sdc_in ends inside a command"
    }
    return $items
}

proc dedent {text} {
    set lines [split [string trim $text "\n"] "\n"]
    set indent 1000
    foreach line $lines {
        if {[string trim $line] ne ""} {
            regexp {^ *} $line margin
            set indent [expr {min($indent, [string length $margin])}]
        }
    }
    return [join [lmap line $lines { string range $line $indent end }] "\n"]
}

# A condition on the flow's switches or on the built tree, judged as
# sign-off reads the SDC: switches unset, tree built
set ::judge [interp create -safe]
$::judge eval {set ::clock_tree_built 1}
proc settled_condition {condition} {
    return [regexp {::env\(|::clock_tree_built} $condition]
}
proc judge {condition} {
    return [$::judge eval [list expr [string map {::env( ::unset_switch(} $condition]]]
}

set ::numbers [dict create]

# Lines that stand for one command, or {} where it goes
proc settle_command {command} {
    set trimmed [string trim $command]
    if {[regexp {^source\s} $trimmed]} {
        return {}
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]$} $trimmed -> variable clock]} {
        return [reference_lines $variable $clock]
    }
    if {[regexp {^set\s+(\w+)\s+(\S+)$} $trimmed -> variable value] && [string is double -strict $value]} {
        dict set ::numbers $variable $value
        return {}
    }
    if {[regexp {^if\s} $trimmed] && [settled_condition [lindex $trimmed 1]]} {
        set words [lrange $trimmed 1 end]
        set branch ""
        if {[judge [lindex $words 0]]} {
            set branch [lindex $words 1]
        } elseif {[llength $words] == 4 && [lindex $words 2] eq "else"} {
            set branch [lindex $words 3]
        } elseif {[llength $words] != 2} {
            error "cannot settle: $trimmed"
        }
        return [settle_text [dedent $branch]]
    }
    # A number takes its variable's width where columns follow
    dict for {variable value} $::numbers {
        set padded [format %-*s [expr {[string length $variable] + 1}] $value]
        regsub -all "\\\$$variable\\M(?= )" $command $padded command
        regsub -all "\\\$$variable\\M" $command $value command
    }
    return [split $command "\n"]
}

# A comment block about a settled switch goes with it
proc stale_comment {lines} {
    foreach switch $::switches {
        if {[string first $switch [join $lines]] >= 0} {
            return 1
        }
    }
    return 0
}

proc settle_text {text} {
    set out {}
    set comments {}
    foreach item [sdc_items $text] {
        lassign $item kind line
        switch $kind {
            comment {
                lappend comments $line
            }
            blank {
                if {![stale_comment $comments]} {
                    lappend out {*}$comments
                }
                set comments {}
                lappend out ""
            }
            command {
                set lines [settle_command $line]
                if {$lines ne {} && ![stale_comment $comments]} {
                    lappend out {*}$comments
                }
                set comments {}
                lappend out {*}$lines
            }
        }
    }
    if {![stale_comment $comments]} {
        lappend out {*}$comments
    }
    return $out
}

# ------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------

# The source's own banner gives way to the hand-off's
set body [regsub {^(#[^\n]*\n)+\n} $sdc_text ""]
set lines [settle_text $body]

set text [join $lines "\n"]
regsub -all {\n{3,}} $text "\n\n" text
set text [string trim $text "\n"]

foreach leftover {::env at_mean_arrival clock_tree_built} {
    if {[string first $leftover $text] >= 0} {
        error "the hand-off SDC still holds $leftover"
    }
}
if {[regexp -line {^\s*source\s} $text]} {
    error "the hand-off SDC still sources a file"
}

set titles {
    revA        "revision A"
    revB        "revision B"
    revA1       "revision A1"
    revB1       "revision B1"
    100mhz      "the 100 MHz grade"
    revb_100mhz "revision B at 100 MHz"
    revc        "revision C"
    revd        "revision D"
}
if {![dict exists $titles $revision]} {
    error "no title for revision $revision"
}
set title [dict get $titles $revision]
set rule "# [string repeat - 60]"
set out [open $sdc_out w]
puts $out $rule
puts $out "# [file tail $sdc_out] : hand-off constraints, $mode mode, $title"
puts $out $rule
puts $out ""
puts $out "# Written by flow/handoff_sdc.tcl from $sdc_in and the"
puts $out "# routed database of $title (make views). It stands alone: the"
puts $out "# flow's switches are settled as sign-off leaves them, budgets are"
puts $out "# numbers, and each clock's budgets count from a named register."
puts $out ""
puts $out $text
close $out
puts "wrote $sdc_out"
