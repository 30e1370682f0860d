source $::env(REPAIR_SETTINGS)

# the units' regions have served placement, and the tree builder keeps its buffers out of every region, which
# left leaves of gated trees 800 um from their registers. Each region goes, and its box stays on the block as a
# property for the reports.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  odb::dbStringProperty_create $block "region [$region getName]" \
    [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
