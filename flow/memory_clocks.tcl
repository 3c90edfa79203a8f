# ------------------------------------------------------------
# memory_clocks.tcl : memory clock pins against their input registers
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set platform $::env(FLOW_HOME)/platforms/sky130hd

read_db $::env(FLOW_DB)
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
    set parasitics "extracted ([file tail $::env(FLOW_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]
set failures 0

proc pin_of {inst pin_name} {
    return [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin_name"]
}

proc late_at {inst pin_name} {
    return [get_property [pin_of $inst $pin_name] arrival_max_rise]
}

proc early_at {inst pin_name} {
    return [get_property [pin_of $inst $pin_name] arrival_min_rise]
}

# Cell that drives a clock pin, looking back through delay pads
proc clock_driver {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL" || [string match "${::cell_prefix}conb_*" [[$inst getMaster] getName]]
            || ![string match "*_clock_pad_*" [$inst getName]]} {
            return $driver
        }
        set net [[single_input $inst] getNet]
    }
    return "NULL"
}

# Driver of a net: register, tie, repair cell or synthesized logic
proc driver_kind {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $inst]} {
        return register
    }
    if {[string match "${::cell_prefix}conb_*" $master]} {
        return tie
    }
    if {[regexp {^(rebuffer|load_slew|hold|split|wire|max_cap|max_length|input|output|remap|antbuf|antload)[0-9]+$} [$inst getName]]} {
        return repair
    }
    return logic
}

# ------------------------------------------------------------
# Clock pins and input registers
# ------------------------------------------------------------

puts "memory clocks: [file tail $::env(FLOW_DB)], corner $::env(FLOW_CORNER), $parasitics parasitics"
puts [format "%-18s %-5s %-8s %8s %8s %8s %8s %5s %9s" \
    memory pin clock "pin ns" "reg min" "reg max" "trails" regs "hold ns"]

set kinds [dict create]
set held_nets 0
set free_nets 0
foreach memory [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sram_instances]] {
    foreach {clock_pin port} {clk0 0 clk1 1} {
        set clock_net [[$memory findITerm $clock_pin] getNet]
        set driver [clock_driver $clock_net]
        set clock tree
        if {$driver eq "NULL"} {
            set clock none
        } elseif {[string match "${::cell_prefix}conb_*" [[[$driver getInst] getMaster] getName]]} {
            set clock tied
        } elseif {[[$driver getInst] findITerm GCLK] ne "NULL"} {
            set clock gated
        }

        # Input registers of this port
        set registers {}
        set input_pins {}
        foreach iterm [$memory getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![regexp "^(addr|din|wmask|csb|web)$port" $name]} {
                continue
            }
            set net [$iterm getNet]
            dict incr kinds [driver_kind $net]
            if {[$net isDoNotTouch]} {
                incr held_nets
            } else {
                incr free_nets
            }
            lappend input_pins [pin_of $memory $name]
            lassign [net_source $net] kind source
            if {$kind eq "cell" && [is_flop $source]} {
                lappend registers $source
            }
        }
        set registers [lsort -unique $registers]

        if {$clock in {tied none}} {
            puts [format "%-18s %-5s %-8s %8s %8s %8s %8s %5d %9s" [$memory getName] $clock_pin $clock - - - - [llength $registers] -]
            continue
        }
        set arrival [late_at $memory $clock_pin]
        set early   [early_at $memory $clock_pin]
        set late_regs  [lmap register $registers {late_at $register [[[flop_clock_iterm $register] getMTerm] getName]}]
        set early_regs [lmap register $registers {early_at $register [[[flop_clock_iterm $register] getMTerm] getName]}]
        set register_min [tcl::mathfunc::min {*}$early_regs]
        set register_max [tcl::mathfunc::max {*}$late_regs]
        set trails [expr {$early - $register_min}]

        set hold "-"
        set paths [find_timing_paths -path_delay min -to $input_pins -group_path_count 1]
        if {$paths ne {}} {
            set hold [format "%.3f" [get_property [lindex $paths 0] slack]]
            if {$hold < 0} {
                incr failures
            }
        }
        puts [format "%-18s %-5s %-8s %8.3f %8.3f %8.3f %8.3f %5d %9s" [$memory getName] $clock_pin $clock \
            $arrival $register_min $register_max $trails [llength $registers] $hold]
        if {$clock eq "gated" && $trails > 0} {
            puts "FAIL  [$memory getName]/$clock_pin trails its earliest input register by [format %.3f $trails] ns"
            incr failures
        }
    }
}

# ------------------------------------------------------------
# Input nets
# ------------------------------------------------------------

puts "memory input pins by driver: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
puts "memory input pins on held nets: $held_nets, on free nets: $free_nets"
if {$failures > 0} {
    puts "memory clocks: $failures failed"
    exit 1
}
puts "memory clocks: all passed"
