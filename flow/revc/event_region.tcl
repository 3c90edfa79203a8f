# ------------------------------------------------------------
# event_region.tcl : revision C event FIFO toward the middle
# ------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

# The FIFO's registers stay within reach of the clock pin, west of its
# gap, and repeaters carry the event bus to the west edge. Left to
# timing, the FIFO follows the event pins to the west end, 1.8 mm and
# more from the clock pin.
set reach         2000.0
set fifo_pattern  u_event_fifo.*

set block [ord::get_db_block]

# ------------------------------------------------------------
# Channel between the macro rows
# ------------------------------------------------------------

set srams   [sram_instances]
set tops    [lmap inst $srams {expr {[[$inst getBBox] yMax] + [[$inst getHalo] yMax]}}]
set bottoms [lmap inst $srams {expr {[[$inst getBBox] yMin] - [[$inst getHalo] yMin]}}]
set channel_low  [tcl::mathfunc::min {*}$tops]
set channel_high [tcl::mathfunc::max {*}$bottoms]
set west_edge    [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]

# ------------------------------------------------------------
# Region within reach of the clock pin
# ------------------------------------------------------------

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set region_west [expr {max($west_edge, $pin_x + $pin_y - $channel_low - [dbu $reach])}]
set region_east $pin_x

# ------------------------------------------------------------
# FIFO registers and the logic that serves only them
# ------------------------------------------------------------

# The packer ahead of the FIFO and its read multiplexer behind carry no
# registers or names of their own. They are the combinational cells
# whose loads are all members (backward) or whose inputs all come from
# members (forward), grown pass by pass until none is added.
set ::control_pins {CLK CLK_N SCD SCE RESET_B SET_B}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![is_flop $inst]
        && [$master findMTerm GCLK] eq "NULL"
        && ![string match "${::cell_prefix}conb_*" [$master getName]]}]
}

proc signal_nets {inst direction} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]
                && [[$iterm getMTerm] getName] ni $::control_pins)
            || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend nets $net
        }
    }
    return $nets
}

proc all_members {insts} {
    foreach inst $insts {
        if {![dict exists $::members [$inst getName]]} {
            return 0
        }
    }
    return 1
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

proc drivers {inst} {
    set found {}
    foreach net [signal_nets $inst in] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net getBTerms] ne {}} {
            return {}
        }
        lappend found [$driver getInst]
    }
    return $found
}

set ::members [dict create]
foreach inst [$block getInsts] {
    if {[string match $fifo_pattern [$inst getName]]} {
        dict set ::members [$inst getName] $inst
    }
}
set registers [dict size $::members]

set frontier [dict values $::members]
while {$frontier ne {}} {
    set added {}
    foreach inst $frontier {
        foreach net [signal_nets $inst in] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set other [$driver getInst]
            if {[is_logic $other] && ![dict exists $::members [$other getName]]
                && [all_members [concat {*}[lmap out [signal_nets $other out] {loads $out}]]]} {
                dict set ::members [$other getName] $other
                lappend added $other
            }
        }
        foreach net [signal_nets $inst out] {
            foreach other [loads $net] {
                if {[is_logic $other] && ![dict exists $::members [$other getName]]} {
                    set inputs [drivers $other]
                    if {$inputs ne {} && [all_members $inputs]} {
                        dict set ::members [$other getName] $other
                        lappend added $other
                    }
                }
            }
        }
    }
    # A cell turned down in one pass may qualify once its neighbours join
    if {$added eq {}} {
        break
    }
    set frontier [dict values $::members]
}

# ------------------------------------------------------------
# Region and group
# ------------------------------------------------------------

set region [odb::dbRegion_create $block event_fifo]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_west $channel_low $region_east $channel_high
set group [odb::dbGroup_create $region event_fifo]
dict for {name inst} $::members {
    $group addInst $inst
}
puts [format "event region: %d registers and gates, %d logic cells in %.1f %.1f %.1f %.1f" \
    $registers [expr {[dict size $::members] - $registers}] \
    [microns $region_west] [microns $channel_low] [microns $region_east] [microns $channel_high]]
