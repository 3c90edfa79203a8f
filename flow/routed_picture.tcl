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

save_image -width 1200 {*}$options $::env(FLOW_IMAGE)
