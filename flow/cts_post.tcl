source $::env(REPAIR_SETTINGS)

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# sram clock pins ahead of the registers
source [file join [file dirname [info script]] sram_clock.tcl]

# setup and hold at both corners, with hold margin at the srams' inputs
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# the window's cells keep to their box through this legalization, together with the tree's and repair's cells that
# stand inside it, and the region goes again afterwards
set block [ord::get_db_block]
lassign [[odb::dbStringProperty_find $block "region u_window"] getValue] lx ly ux uy
set region [odb::dbRegion_create $block u_window]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $lx $ly $ux $uy
set group [odb::dbGroup_create $region u_window]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  if {[string match u_window.* [$inst getName]]
      || ([$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy)} {
    $group addInst $inst
  }
}
detailed_placement
foreach inst [$group getInsts] { $group removeInst $inst }
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_clock_skew
