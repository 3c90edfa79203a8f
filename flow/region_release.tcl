# ------------------------------------------------------------
# region_release.tcl : placement regions dropped after global placement
# ------------------------------------------------------------

# The event region guides global placement only. Legalization treats a
# region as a fence against every other cell, which would keep clock and
# repair buffers out of it, so its cells stay where they were put.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
