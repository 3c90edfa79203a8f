# ------------------------------------------------------------
# memory_pad_trim.tcl : memory clock pads checked on global routes
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The pads ahead of the memory gates were set on the placement estimate
# with 0.03 ns to spare. On extracted wires two pins came out up to
# 0.02 ns after their earliest input register, so each pad is checked
# again on the global routes, with the estimate taken from the slow
# corner's extraction rules: a pad whose pin is not 0.03 ns ahead of
# its earliest input register, on early arrivals at ss, comes out.
set trim_margin 0.03
set block [ord::get_db_block]

proc early_arrival {inst pin} {
    return [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin"] arrival_min_rise]
}

proc memory_lead {memory} {
    set earliest ""
    foreach iterm [$memory getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
            || ![regexp {^(addr0|din0|wmask0|csb0|web0)} [[$iterm getMTerm] getName]]} {
            continue
        }
        lassign [net_source [$iterm getNet]] kind source
        if {$kind ne "cell" || ![is_flop $source]} {
            continue
        }
        set time [early_arrival $source [[[flop_clock_iterm $source] getMTerm] getName]]
        if {$earliest eq "" || $time < $earliest} {
            set earliest $time
        }
    }
    return [expr {$earliest - [early_arrival $memory clk0]}]
}

# The slow corner's rules, so that the estimate foretells extraction
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
estimate_parasitics -global_routing
set removed 0
foreach memory [sram_instances] {
    set driver [[[$memory findITerm clk0] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm GCLK] eq "NULL"} {
        continue
    }
    set gate_clock [[$driver getInst] findITerm CLK]
    while 1 {
        set lead [memory_lead $memory]
        set pad [[[$gate_clock getNet] getFirstOutput] getInst]
        if {$lead >= $trim_margin || ![string match "*_clock_pad_*" [$pad getName]]} {
            break
        }
        global_route -start_incremental
        set feed [[$pad findITerm A] getNet]
        set pad_net [$gate_clock getNet]
        set held [$feed isDoNotTouch]
        $feed setDoNotTouch 0
        $pad_net setDoNotTouch 0
        $pad setDoNotTouch 0
        $gate_clock disconnect
        $gate_clock connect $feed
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        $feed setDoNotTouch $held
        global_route -end_incremental
        estimate_parasitics -global_routing
        puts [format "memory pad trim: %s pad out, pin %.3f ns ahead before" [$memory getName] $lead]
        incr removed
    }
    puts [format "memory pad trim: %s clk0 %.3f ns ahead of its earliest input register" \
        [$memory getName] [memory_lead $memory]]
}
puts "memory pad trim: $removed pads removed"
