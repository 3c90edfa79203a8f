# ------------------------------------------------------------
# clock_branches.tcl : clk arrivals by trunk branch
# ------------------------------------------------------------

# Each chain of the trunk, from its fan at the clock pin to its last
# repeater, with the sinks below it: their count, the arrival at the
# chain's end and the earliest and latest sink, memory pins apart.

source [file join [file dirname [info script]] common.tcl]

set platform $::env(FLOW_HOME)/platforms/sky130hd

read_db $::env(FLOW_DB)
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {$::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

proc late_at {inst pin} {
    return [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin"] arrival_max_rise]
}

proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_memory {inst} {
    return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# Sinks below a pin: register and memory clock pins, with their arrivals
proc sinks_below {iterm} {
    set found {}
    set levels 0
    set queue [list [list $iterm 0]]
    while {$queue ne {}} {
        set queue [lassign $queue entry]
        lassign $entry current depth
        set inst [$current getInst]
        if {[is_flop $inst] || [is_memory $inst]} {
            set time [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$current getMTerm] getName]"] arrival_max_rise]
            lappend found [list $time [$inst getName] [is_memory $inst] $depth]
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                foreach load [loads_of [$out getNet]] {
                    lappend queue [list $load [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# ------------------------------------------------------------
# Chains of the trunk
# ------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set rows {}
foreach fan_input [loads_of $clock_net] {
    set fan [$fan_input getInst]
    if {[$fan findITerm X] eq "NULL"} {
        continue
    }
    foreach head [loads_of [[$fan findITerm X] getNet]] {
        set inst [$head getInst]
        set pads 0
        set stages 0
        while 1 {
            if {[string match "*dlybuf*" [[$inst getMaster] getName]] || [string match "*_pad*" [$inst getName]]} {
                incr pads
            } else {
                incr stages
            }
            set loads [loads_of [[$inst findITerm X] getNet]]
            if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm X] eq "NULL"} {
                break
            }
            set inst [[lindex $loads 0] getInst]
        }
        set end_time [late_at $inst X]
        lassign [$inst getLocation] x y
        set sinks {}
        foreach load [loads_of [[$inst findITerm X] getNet]] {
            lappend sinks {*}[sinks_below $load]
        }
        set sorted [lsort -real -index 0 $sinks]
        set memories [llength [lsearch -all -index 2 $sorted 1]]
        set depths [lsort -integer -unique [lmap sink $sorted {lindex $sink 3}]]
        lappend rows [list [lindex $sorted end 0] [lindex $sorted 0 0] [$inst getName] \
            [microns $x] [microns $y] $pads $stages $end_time [llength $sorted] $memories \
            [lindex $sorted 0 1] [lindex $sorted end 1] $depths]
    }
}

puts "clock branches: [file tail $::env(FLOW_DB)], $::env(FLOW_CORNER), [llength $rows] chains"
puts [format "%-34s %8s %8s %4s %4s %7s %6s %4s %7s %7s  %-6s  %s" \
    "last repeater" "x um" "y um" "pads" "reps" "end ns" "sinks" "mem" "first" "last" "levels" "earliest / latest sink"]
foreach row [lsort -real -index 0 -decreasing $rows] {
    lassign $row last first name x y pads stages end_time count memories first_name last_name depths
    puts [format "%-34s %8.1f %8.1f %4d %4d %7.3f %6d %4d %7.3f %7.3f  %-6s  %s / %s" \
        $name $x $y $pads $stages $end_time $count $memories $first $last [join $depths ,] $first_name $last_name]
}
