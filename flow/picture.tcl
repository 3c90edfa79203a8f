# ------------------------------------------------------------
# picture.tcl : PNG of the placed design
# ------------------------------------------------------------

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cell outlines only: layers, supplies and taps would hide the placement
set options {}
foreach {control visible} {
    {Layers/*}               false
    {Nets/Power}             false
    {Nets/Ground}            false
    {Instances/Physical/*}   false
    {Instances/StdCells/*}   true
    {Instances/Macro}        true
} {
    lappend options -display_option [list $control $visible]
}

# About 2 um a pixel: narrower pictures of this die dropped the cells
save_image -width 1800 {*}$options $::env(FLOW_IMAGE)
