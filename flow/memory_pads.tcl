# ------------------------------------------------------------
# memory_pads.tcl : gated memory clock pins padded toward their registers
# ------------------------------------------------------------

# A gated memory's pin comes one gate below its chain end, and its
# input registers one gate and a tree below, up to 0.6 ns later at ss,
# which the skew limit counts. Delay cells ahead of the gate, where they
# drive its clock pin alone, and a weaker gate bring it up to its earliest input register, less a
# margin, so that the pin still never trails them.
set ::memory_pad_margin 0.03

proc earliest_input_register {memory} {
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
        set clock [flop_clock_iterm $source]
        set time [pin_arrival $source [[$clock getMTerm] getName]]
        if {$earliest eq "" || $time < $earliest} {
            set earliest $time
        }
    }
    return $earliest
}

set padded 0
foreach memory [sram_instances] {
    set pin [$memory findITerm clk0]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm GCLK] eq "NULL"} {
        continue
    }
    set gate_clock [[$driver getInst] findITerm CLK]
    estimate_parasitics -placement
    set limit [expr {[earliest_input_register $memory] - $::memory_pad_margin}]
    set count 0
    foreach cell $::pad_cells {
        while 1 {
            # The balance holds the trunk's nets; a pad joins that hold
            set feed [$gate_clock getNet]
            set held [$feed isDoNotTouch]
            $feed setDoNotTouch 0
            set pad [pad_branch $gate_clock $cell "[$memory getName]_clock_pad_$count"]
            estimate_parasitics -placement
            if {[pin_arrival $memory clk0] <= $limit} {
                $feed setDoNotTouch $held
                [$gate_clock getNet] setDoNotTouch $held
                incr count
                continue
            }
            set pad_net [[$pad findITerm X] getNet]
            set input_net [[$pad findITerm A] getNet]
            $gate_clock disconnect
            $gate_clock connect $input_net
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
            $feed setDoNotTouch $held
            break
        }
    }

    # A weaker gate takes up what is left below the smallest pad
    set gate [$driver getInst]
    set kept [[$gate getMaster] getName]
    foreach cell [list ${::cell_prefix}sdlclkp_2 ${::cell_prefix}sdlclkp_1] {
        $gate swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        if {[pin_arrival $memory clk0] > $limit} {
            $gate swapMaster [[ord::get_db] findMaster $kept]
            break
        }
        set kept $cell
    }
    estimate_parasitics -placement
    puts [format "memory pads: %s clk0 %.3f ns after %d pads and gate %s, earliest input register %.3f ns" \
        [$memory getName] [pin_arrival $memory clk0] $count [string map [list $::cell_prefix ""] $kept] \
        [expr {$limit + $::memory_pad_margin}]]
    incr padded $count
}
puts "memory pads: $padded pads on gated memory clock pins"
