# ------------------------------------------------------------
# check_constraints.tcl : placed design against SDC and supplies
# ------------------------------------------------------------

set failures 0

proc fail {message} {
    global failures
    puts "CHECK FAIL $message"
    incr failures
}

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]

# ------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------

# A name that matches nothing is only a warning while the SDC is read,
# so the timer's warning procedure is wrapped to count them.
set unmatched 0
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
    global unmatched
    if {[string match "*not found*" $message]} {
        fail "constraint: $message"
        incr unmatched
    }
    ::sta::sta_warn_counted $id $message
}

read_sdc $::env(FLOW_SDC)

rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
puts [format "%-28s %d" "unmatched constraints" $unmatched]

# ------------------------------------------------------------
# Unconstrained endpoints and clocks
# ------------------------------------------------------------

if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops]} {
    fail "check_setup reports unconstrained endpoints, multiple clocks or loops"
}

# A memory port that is never used has its clock pin tied low, so the
# timer lists that pin as unclocked. Such a pin is accepted when a tie
# cell drives its net; any other unclocked pin fails.
sta::redirect_string_begin
set clocked [check_setup -verbose -no_clock]
set listing [sta::redirect_string_end]
set unclocked {}
set expected 0
foreach line [split $listing "\n"] {
    if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> count]} {
        set expected $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend unclocked $name
    } elseif {[string trim $line] ne ""} {
        fail "unparsed check_setup line: $line"
    }
}
if {!$clocked && [llength $unclocked] != $expected} {
    fail "check_setup lists [llength $unclocked] of $expected unclocked pins"
}
set tied_clocks 0
foreach name $unclocked {
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    set driver ""
    if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
        set output [[[$inst findITerm $pin_name] getNet] getFirstOutput]
        if {$output ne "NULL"} {
            set driver [[[$output getInst] getMaster] getName]
        }
    }
    if {[string match "*__conb_*" $driver]} {
        incr tied_clocks
    } else {
        fail "unclocked register pin $name"
    }
}
puts [format "%-28s %d" "tied clock pins" $tied_clocks]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
puts [format "%-28s %d" "macros" [llength $macros]]

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft]} {
            continue
        }
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
            [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            fail "macro $name overlaps a placement blockage"
        }
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set area [$other getBBox]
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
            [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
puts [format "%-28s %d" "unconnected supply pins" $open_pins]
if {$open_pins > 20} {
    fail "[expr {$open_pins - 20}] more unconnected supply pins"
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

if {$failures} {
    puts "CHECK FAIL $failures problems"
    exit 1
}
puts "CHECK PASS"
