# ------------------------------------------------------------
# routed_picture.tcl : PNG of the routed design
# ------------------------------------------------------------

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Signal wiring and macros; supplies, fill and filler cells would
# cover the wires
set options {}
foreach {control visible} {
    {Layers/*}               true
    {Nets/Power}             false
    {Nets/Ground}            false
    {Instances/Physical/*}   false
    {Instances/StdCells/*}   true
    {Instances/Macro}        true
} {
    lappend options -display_option [list $control $visible]
}

# The die alone, so that flow/mark_spares.py can place its marks
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $scale}}]

save_image -area $area -width 1200 {*}$options $::env(FLOW_IMAGE)
