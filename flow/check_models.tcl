# ------------------------------------------------------------
# check_models.tcl : timing model arcs against the timer, one corner
# ------------------------------------------------------------

set label "$::env(MODEL_REVISION) $::env(MODEL_CORNER)"
set limit 0.010
set errors {}

proc error_line {text} {
    lappend ::errors $text
    puts "models-check $::label: ERROR $text"
}

# ------------------------------------------------------------
# Model, read as text
# ------------------------------------------------------------

# Tables by {pin related_pin timing_type group table}, where group is
# early for the groups with an sdf_cond and late for the others
proc read_model {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set templates [dict create scalar {}]
    set tables [dict create]
    set directions [dict create]
    set capacitances [dict create]
    set pin ""
    set values ""
    foreach line $lines {
        set line [string trim $line]
        if {$values ne "" || ([string match "values(*" $line] && [info exists table])} {
            append values $line
            if {[string match "*);" $line]} {
                set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row {"}] "," }]
                dict set tables [list $pin $related $type $group $table] [list $template $rows]
                set values ""
            }
        } elseif {[regexp {^lu_table_template\((\w+)\)} $line -> template]} {
            dict set templates $template {}
        } elseif {[regexp {^variable_(\d) : (\w+);} $line -> axis variable]} {
            dict set templates $template $axis variable $variable
        } elseif {[regexp {^index_(\d)\("([^"]*)"\);} $line -> axis points]} {
            dict set templates $template $axis points [split $points ","]
        } elseif {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^direction : (\w+);} $line -> direction]} {
            dict set directions $pin $direction
        } elseif {[regexp {^rise_capacitance : ([-0-9.e]+);} $line -> capacitance]} {
            dict set capacitances $pin $capacitance
        } elseif {$line eq "timing() \{"} {
            set related ""
            set type combinational
            set group late
        } elseif {[regexp {^related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
        } elseif {[string match "sdf_cond*" $line]} {
            set group early
        } elseif {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table template]} {
        }
        if {[regexp {^(rise|fall)_transition\(} $line]} {
            unset -nocomplain table
        }
    }
    return [list $templates $tables $directions $capacitances]
}

# Table value at an index point, linear between and beyond points
proc axis_weights {points x} {
    set count [llength $points]
    if {$count < 2} {
        return [list 0 1.0 0 0.0]
    }
    set low 0
    while {$low < $count - 2 && $x > [lindex $points $low+1]} {
        incr low
    }
    set x0 [lindex $points $low]
    set x1 [lindex $points $low+1]
    set weight [expr {($x - $x0) / ($x1 - $x0)}]
    return [list $low [expr {1.0 - $weight}] [expr {$low + 1}] $weight]
}

proc table_value {template rows point} {
    set variables [lmap axis {1 2} {
        expr {[dict exists $template $axis] ? [dict get $template $axis variable] : ""}
    }]
    lassign [list {0 1.0 0 0.0} {0 1.0 0 0.0}] weights1 weights2
    foreach axis {1 2} {
        set variable [lindex $variables $axis-1]
        if {$variable eq ""} {
            continue
        }
        if {![dict exists $point $variable]} {
            error "no condition for $variable"
        }
        set weights$axis [axis_weights [dict get $template $axis points] [dict get $point $variable]]
    }
    # Rows follow index_1, columns index_2; one row for one axis
    if {[lindex $variables 1] eq ""} {
        set rows [lmap value [lindex $rows 0] { list $value }]
    }
    set value 0.0
    foreach {row row_weight} $weights1 {
        foreach {column column_weight} $weights2 {
            if {$row_weight != 0.0 && $column_weight != 0.0} {
                set value [expr {$value + $row_weight * $column_weight * [lindex $rows $row $column]}]
            }
        }
    }
    return $value
}

lassign [read_model $::env(MODEL_LIB)] templates model_tables model_directions model_capacitances

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

if {[catch {
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design defect_detector
    read_spef $::env(VIEW_SPEF)
} message]} {
    puts "models-check $label: views not read, $message"
    exit 1
}

# The model is written with the SDC's port delays and loads set aside,
# and its derates in the checks only: an integrator's delay derate acts
# on the model's delays but not on its checks. The SDC is read with
# those commands held back, and the derates are applied before the checks.
set held {set_input_delay set_output_delay set_load set_timing_derate}
foreach command $held {
    rename $command sdc_$command
    proc $command {args} "lappend ::held_commands($command) \$args"
}
set status [catch {read_sdc $::env(VIEW_SDC)} message]
foreach command $held {
    rename $command {}
    rename sdc_$command $command
}
if {$status} {
    puts "models-check $label: SDC not read, $message"
    exit 1
}
foreach command $held {
    puts [format "held back from the SDC: %-18s %d" $command [llength [lindex [array get held_commands $command] 1]]]
}

# Inputs start at 0 from the default clock, as the model's input arcs do
set sta_input_port_default_clock 1

set clock_names [lmap clock [all_clocks] { get_name $clock }]
set data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $clock_names ? [continue] : $port}
}]

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# ------------------------------------------------------------
# Timer arcs
# ------------------------------------------------------------

set timer_arcs [dict create]

proc keep_arc {key value min_max} {
    if {[dict exists $::timer_arcs $key]} {
        set value [expr "$min_max\($value, [dict get $::timer_arcs $key]\)"]
    }
    dict set ::timer_arcs $key $value
}

# Transition of a path end or clock edge, as the model names it
proc rise_fall {transition} {
    expr {$transition eq "^" ? "rise" : "fall"}
}

# Port slews, the index of the model's transition axes
set slews [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    foreach rf {rise fall} {
        dict set slews [get_full_name $port] $rf [get_property $port slew_max_$rf]
    }
}

# Clock to output: arrival at the port from the launching edge, latest
# in the late group, earliest in the early one
foreach clock [all_clocks] {
    foreach edge {rise fall} edge_time [lmap time [$clock waveform] { ns $time }] {
        set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
        foreach rf {rise fall} {
            foreach min_max {max min} group {late early} {
                foreach end [find_timing_paths -${edge}_from $clock -${rf}_to [all_outputs] -unconstrained \
                        -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1] {
                    set key [list [get_full_name [get_property $end endpoint]] [get_name $clock] $type $group cell_$rf]
                    keep_arc $key [expr {[ns [$end data_arrival_time]] - $edge_time}] $min_max
                }
            }
        }
    }
}

# Input to output, from the default clock
foreach port $data_inputs {
    foreach min_max {max min} group {late early} {
        foreach end [find_timing_paths -from $port -to [all_outputs] -unconstrained \
                -path_delay $min_max -group_path_count 100000 -endpoint_path_count 2] {
            set key [list [get_full_name [get_property $end endpoint]] [get_full_name $port] \
                combinational $group cell_[rise_fall [$end end_transition]]]
            keep_arc $key [ns [$end data_arrival_time]] $min_max
        }
    }
}

# Input checks, with the SDC's derates: arrival from the port against the
# capturing clock's latency and the check, the worst over the endpoints
foreach arguments [lindex [array get held_commands set_timing_derate] 1] {
    set_timing_derate {*}$arguments
}
foreach port $data_inputs {
    foreach rf {rise fall} {
        foreach min_max {max min} {
            foreach end [find_timing_paths -${rf}_from $port -path_delay $min_max \
                    -group_path_count 100000 -endpoint_path_count 1] {
                if {[$end target_clk] eq "NULL"} {
                    continue
                }
                set edge [$end target_clk_edge]
                set arrival [ns [$end data_arrival_time]]
                set latency [ns [$end target_clk_delay]]
                set check [ns [$end margin]]
                if {$min_max eq "max"} {
                    set type setup
                    set value [expr {$arrival - $latency + $check}]
                } else {
                    set type hold
                    set value [expr {$latency - $arrival + $check}]
                }
                append type [expr {[$edge transition] eq "^" ? "_rising" : "_falling"}]
                keep_arc [list [get_full_name $port] [get_name [$edge clock]] $type late ${rf}_constraint] $value max
            }
        }
    }
}

# ------------------------------------------------------------
# Comparison
# ------------------------------------------------------------

set port_arcs {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge combinational}
set compared 0
set differing 0
set worst 0.0

set ports [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]
foreach port $ports {
    if {![dict exists $model_directions $port]} {
        error_line "port $port missing from the model"
    }
}
foreach pin [dict keys $model_directions] {
    if {$pin ni $ports} {
        error_line "model pin $pin not in the netlist"
    }
}

# Index point: the ports' slews from the timer, which are 0 without a
# driving cell, and each output's own load, the load axis' first point,
# where the model holds the timer's delay and not the driver's table
puts [format "%-14s %-8s %-14s %-5s %-15s %9s %9s %8s" pin related type group table model timer "ps"]
dict for {key entry} $model_tables {
    lassign $key pin related type group table
    if {$type ni $port_arcs} {
        continue
    }
    incr compared
    lassign $entry template_name rows
    set point [dict create]
    if {[dict exists $slews $related]} {
        set clock_edge [expr {[string match *falling* $type] ? "fall" : "rise"}]
        set related_edge [expr {$type eq "combinational" ? [string range $table end-3 end] : $clock_edge}]
        dict set point related_pin_transition [dict get $slews $related $clock_edge]
        dict set point input_net_transition [dict get $slews $related $related_edge]
    }
    if {[dict exists $slews $pin] && [string match *_constraint $table]} {
        dict set point constrained_pin_transition [dict get $slews $pin [string range $table 0 3]]
    }
    if {[dict exists $model_capacitances $pin]} {
        dict set point total_output_net_capacitance [dict get $model_capacitances $pin]
    }
    if {[catch {table_value [dict get $templates $template_name] $rows $point} model]} {
        error_line "$key: $model"
        continue
    }
    if {![dict exists $timer_arcs $key]} {
        error_line "$key: [format %.5f $model] ns in the model, not found by the timer"
        continue
    }
    set timer [dict get $timer_arcs $key]
    set difference [expr {$model - $timer}]
    set mark ""
    if {abs($difference) > $limit} {
        incr differing
        set mark " differs"
    }
    if {abs($difference) >= abs($worst)} {
        set worst $difference
    }
    puts [format "%-14s %-8s %-14s %-5s %-15s %9.5f %9.5f %+8.1f%s" \
        $pin $related $type $group $table $model $timer [expr {1000 * $difference}] $mark]
}

dict for {key value} $timer_arcs {
    if {![dict exists $model_tables $key]} {
        error_line "$key: [format %.5f $value] ns in the timer, missing from the model"
    }
}

set pass [expr {$errors eq {} && $differing == 0 && $compared > 0}]
puts [format "models-check %s: %d arcs, worst difference %+.1f ps, %s" \
    $label $compared [expr {1000 * $worst}] [expr {$pass ? "pass" : "FAIL"}]]
exit [expr {$pass ? 0 : 1}]
