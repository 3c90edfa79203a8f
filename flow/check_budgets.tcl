# ------------------------------------------------------------
# check_budgets.tcl : port budgets that an SDC sets
# ------------------------------------------------------------

# The SDC as the timer holds it is written out again, and the largest
# -max delay on each port of a group must reach that group's budget.
# Exits 1 on a port below its budget or a group that matches nothing.

read_db $::env(FLOW_DB)
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set written $::env(BUDGET_REPORT).sdc
write_sdc -no_timestamp $written

# Largest -max delay of each port and direction
set delays [dict create]
set file [open $written]
foreach line [split [read $file] \n] {
    if {![regexp {^set_(input|output)_delay\s+([-0-9.]+)\s.*-max\s.*get_ports \{([^\}]+)\}} $line -> direction value ports]} {
        continue
    }
    foreach port $ports {
        set key "$direction $port"
        if {![dict exists $delays $key] || $value > [dict get $delays $key]} {
            dict set delays $key $value
        }
    }
}
close $file

# ------------------------------------------------------------
# Budgets
# ------------------------------------------------------------

set failures 0
foreach {direction pattern budget} $::env(BUDGETS) {
    set ports 0
    set short {}
    dict for {key value} $delays {
        lassign $key found port
        if {$found ne $direction || ![string match $pattern $port]} {
            continue
        }
        incr ports
        if {$value < $budget - 1e-6} {
            lappend short "$port $value"
        }
    }
    set verdict [expr {$ports > 0 && $short eq {} ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        incr failures
    }
    puts [format "budget %-6s %-10s at least %5.2f ns  ports %3d  %s %s" \
        $direction $pattern $budget $ports $verdict [lrange $short 0 3]]
}
if {$failures} {
    puts "budgets: $failures groups below their budget"
    exit 1
}
puts "budgets: all groups at their budgets"
