# ------------------------------------------------------------
# extract_rc.tcl : parasitics of a routed layout at one corner
# ------------------------------------------------------------

# Extracts one corner as sign-off extracts it, for the hand-off views,
# the clock figures and the timing scripts of both revisions:
#
# - from the routed DEF with the flow's LEFs, in the open timer's layout
#   session (the layout tool's database has a newer schema than it reads);
# - with the kit's RC rules of the corner (maximum, nominal or minimum);
# - with each cut layer at the kit's resistance, "whatever set_layer_rc
#   said" (sign-off's help, topics timing and layout). The flow's
#   set_layer_rc leaves via3 at 0.377 and via4 at 0.0058 ohm a cut in
#   the database; the kit's nominal technology LEF gives 3.41 and 0.38.
#
# Inputs: EXTRACT_DEF, EXTRACT_LEFS, EXTRACT_RULES, EXTRACT_CUTS (the
# technology LEF whose cut resistances are taken), EXTRACT_SPEF.

# Cut layers and their resistance in ohms, from a technology LEF
proc cut_resistances {tlef} {
    set cuts {}
    set layer ""
    set type ""
    set file [open $tlef]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$layer ne "" && $type eq "CUT" \
                  && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {[regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
        }
    }
    close $file
    return $cuts
}

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set cuts [cut_resistances $::env(EXTRACT_CUTS)]
set set_cuts 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} {
        continue
    }
    set name [$layer getName]
    if {![dict exists $cuts $name]} {
        puts "Error: cut layer $name has no resistance in [file tail $::env(EXTRACT_CUTS)]"
        exit 1
    }
    puts [format "cut %-6s %8.4f ohm (database %.4f)" $name [dict get $cuts $name] [$layer getResistance]]
    $layer setResistance [dict get $cuts $name]
    incr set_cuts
}
if {$set_cuts == 0} {
    puts "Error: no cut layer in the technology"
    exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extracted: [file tail $::env(EXTRACT_DEF)] with [file tail $::env(EXTRACT_RULES)] to [file tail $::env(EXTRACT_SPEF)]"
