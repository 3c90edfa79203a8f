# ------------------------------------------------------------
# common.tcl : queries common to the layout scripts
# ------------------------------------------------------------

set ::sram_master  sky130_sram_2kbyte_1rw1r_32x512_8
set ::cell_prefix  sky130_fd_sc_hd__

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

# Inner corner of the L, the vertex off the bounding box. A rectangle
# has a notch of no size at its north-east corner.
proc die_notch_corner {} {
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    foreach point $points {
        lassign $point x y
        if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
            return [list $x $y]
        }
    }
    if {[llength [lsort -unique $points]] == 4} {
        return [list [$die xMax] [$die yMax]]
    }
    error "die outline has no inner corner"
}

proc core_margins {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    return [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}]]
}

proc core_notch_corner {} {
    lassign [die_notch_corner] x y
    lassign [core_margins] margin_x margin_y
    return [list [expr {$x - $margin_x}] [expr {$y - $margin_y}]]
}

# Spacing of a layer to wide metal, which the notch counts as
proc notch_standoff {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set wide [dbu 100]
    return [$layer findV55Spacing $wide $wide]
}

# Area of the L-shaped core in um2
proc core_l_area {} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [core_notch_corner] xn yn
    set box   [expr {double([$core dx]) * [$core dy]}]
    set notch [expr {double([$core xMax] - $xn) * ([$core yMax] - $yn)}]
    return [expr {($box - $notch) / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" && [$master getName] eq $::sram_master} {
            lappend found $inst
        }
    }
    return $found
}

# By wrapper: u_row0.u_macro or u_row0/u_macro
proc find_sram {wrapper} {
    set found {}
    foreach inst [sram_instances] {
        set name [$inst getName]
        if {$name eq $wrapper || [string match "${wrapper}.*" $name] || [string match "${wrapper}/*" $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# Side of the master outline that a pin sits on: N, S, E or W
proc master_pin_side {master pin_name} {
    set mterm [$master findMTerm $pin_name]
    if {$mterm eq "NULL"} {
        error "[$master getName] has no pin $pin_name"
    }
    set box [$mterm getBBox]
    set cx  [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy  [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [dict create \
        W $cx \
        E [expr {[$master getWidth] - $cx}] \
        S $cy \
        N [expr {[$master getHeight] - $cy}]]
    set side W
    dict for {name value} $distance {
        if {$value < [dict get $distance $side]} {
            set side $name
        }
    }
    return $side
}

proc oriented_side {side orient} {
    set flip_y [expr {$orient eq "MX" || $orient eq "R180"}]
    set flip_x [expr {$orient eq "MY" || $orient eq "R180"}]
    if {$flip_y} {
        set side [string map {N S S N} $side]
    }
    if {$flip_x} {
        set side [string map {E W W E} $side]
    }
    return $side
}

proc instance_pin_side {inst pin_name} {
    return [oriented_side [master_pin_side [$inst getMaster] $pin_name] [$inst getOrient]]
}

# ------------------------------------------------------------
# Registers and clocks
# ------------------------------------------------------------

proc is_flop {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master findMTerm D] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
        return 0
    }
    return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm CLK_N] ne "NULL"}]
}

proc is_scan_flop {inst} {
    return [expr {[is_flop $inst] && [[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc flop_clock_iterm {inst} {
    foreach name {CLK CLK_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock pin"
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

# Clock port of a register pin and whether its edge is inverted
proc clock_source {iterm} {
    set inverted [expr {[[$iterm getMTerm] getName] eq "CLK_N"}]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" $inverted]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $inverted]
        }
        set inst [$driver getInst]
        set gate [$inst findITerm CLK]
        if {$gate ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
            set net [$gate getNet]
            continue
        }
        set input [single_input $inst]
        if {$input eq ""} {
            return [list "" $inverted]
        }
        if {[string match "*inv*" [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [$input getNet]
    }
    return [list "" $inverted]
}

proc flop_domain {inst} {
    return [lindex [clock_source [flop_clock_iterm $inst]] 0]
}

# Net driver, looking back through buffers and inverters
proc net_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match "${::cell_prefix}conb_*" $name]} {
            return [list tie $inst]
        }
        if {([string match "${::cell_prefix}*buf_*" $name] || [string match "${::cell_prefix}*inv_*" $name])
            && [single_input $inst] ne ""} {
            set net [[single_input $inst] getNet]
            continue
        }
        return [list cell $inst]
    }
    return [list none ""]
}

# Counted as a synchronizer's first stage: a register fed by a register
# of the other clock, or a constant register reset straight from a port
# (reset_sync). Held-bus captures count too, which only errs on the safe
# side where chain ends are chosen.
proc is_sync_first_stage {inst} {
    set domain [flop_domain $inst]
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
        return 0
    }
    lassign [net_source [$data getNet]] kind source
    if {$kind eq "cell" && [is_flop $source] && [flop_domain $source] ne $domain} {
        return 1
    }
    if {$kind eq "tie"} {
        foreach name {RESET_B SET_B} {
            set reset [$inst findITerm $name]
            if {$reset ne "NULL" && [lindex [net_source [$reset getNet]] 0] eq "port"} {
                return 1
            }
        }
    }
    return 0
}
