# ------------------------------------------------------------
# check_memory_clocks.tcl : memory clock gates, ties and held nets
# ------------------------------------------------------------

set gated_memories {u_row0 u_row1 u_row2 u_row3 u_row4 u_row5 u_noise0 u_noise1}
set free_memories  {u_prev_even u_prev_odd}
set gate_reach     60.0

proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

proc is_tie_net {net} {
    set inst [driver_inst $net]
    return [expr {$inst ne "" && [string match "${::cell_prefix}conb_*" [[$inst getMaster] getName]]}]
}

proc pin_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return "NULL"
    }
    return [$iterm getNet]
}

# Input port behind a static control net, through its buffer tree,
# which repair makes deeper than net_source follows
proc control_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 128 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set inst [driver_inst $net]
        if {$inst eq "" || [single_input $inst] eq ""} {
            return [list "" $inversions]
        }
        if {[string match "*inv*" [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [[single_input $inst] getNet]
    }
    return [list "" $inversions]
}

# Clock tree built: the trunk's matching gates are in the database
set tree_built [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clk_input_gate_*]] > 0}]

# ------------------------------------------------------------
# Gated port 0, idle port 1
# ------------------------------------------------------------

foreach wrapper $gated_memories {
    set memory [find_sram $wrapper]
    set clock_net [pin_net $memory clk0]
    set gate [expr {$clock_net eq "NULL" ? "" : [driver_inst $clock_net]}]
    set pads 0
    while {$gate ne "" && [string match "*_clock_pad_*" [$gate getName]] && $pads < 16} {
        set gate [driver_inst [[single_input $gate] getNet]]
        incr pads
    }
    set gated [expr {$gate ne "" && [$gate findITerm GCLK] ne "NULL"}]
    report $gated "$wrapper clk0 driven by a clock gate ($pads delay pads between)"
    if {$gated} {
        lassign [net_source [pin_net $gate GATE]] enable_kind enable_source
        lassign [net_source [pin_net $memory csb0]] select_kind select_source
        report [expr {$enable_kind eq "cell" && $enable_source eq $select_source && [is_flop $enable_source]}] \
            "$wrapper gate enabled by the register that drives csb0"
        lassign [control_source [pin_net $gate SCE]] test_port inversions
        report [expr {$test_port eq "scan_mode" && $inversions % 2 == 0}] \
            "$wrapper gate test enable from scan_mode ($inversions inversions)"
        if {$tree_built} {
            set pin_box [[$memory findITerm clk0] getBBox]
            set gate_box [$gate getBBox]
            set distance [microns [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$gate_box xMin] - [$gate_box xMax]) / 2)
                                        + abs(([$pin_box yMin] + [$pin_box yMax] - [$gate_box yMin] - [$gate_box yMax]) / 2)}]]
            report [expr {$distance <= $gate_reach}] [format "%s gate %.1f um from clk0 (at most %.0f)" $wrapper $distance $gate_reach]
        }
    }
    report [is_tie_net [pin_net $memory clk1]] "$wrapper clk1 tied"
    report [is_tie_net [pin_net $memory csb1]] "$wrapper csb1 tied"
    set tied_address 1
    for {set bit 0} {$bit < 9} {incr bit} {
        if {![is_tie_net [pin_net $memory "addr1\[$bit\]"]]} {
            set tied_address 0
        }
    }
    report $tied_address "$wrapper addr1 tied"
}

# ------------------------------------------------------------
# Previous-turn banks
# ------------------------------------------------------------

foreach wrapper $free_memories {
    set memory [find_sram $wrapper]
    foreach pin {clk0 clk1} {
        set source [clock_source [$memory findITerm $pin]]
        set through_gate 0
        set net [pin_net $memory $pin]
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            set inst [driver_inst $net]
            if {$inst eq ""} {
                break
            }
            if {[$inst findITerm GCLK] ne "NULL" && ![string match clk_input_gate_* [$inst getName]]} {
                set through_gate 1
                break
            }
            set input [single_input $inst]
            if {$input eq ""} {
                break
            }
            set net [$input getNet]
        }
        report [expr {[lindex $source 0] eq "clk" && !$through_gate}] "$wrapper $pin on clk without a gate"
    }
}

# ------------------------------------------------------------
# Held memory input nets
# ------------------------------------------------------------

if {$tree_built} {
    set free 0
    foreach memory [sram_instances] {
        foreach iterm [$memory getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [regexp {^(addr|din|wmask|csb|web)[01]} [[$iterm getMTerm] getName]] && ![[$iterm getNet] isDoNotTouch]} {
                incr free
            }
        }
    }
    report [expr {$free == 0}] "memory input nets held from the clock tree on ($free free)"
}
