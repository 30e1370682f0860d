set block [ord::get_db_block]

# cells that placement or repair put inside a region and that belong to no group join the region's group, since
# legalization would otherwise move them out of every region, far from their nets
set boxes {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  if {$group eq ""} continue
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  foreach box $boxes {
    lassign $box lx ly ux uy group
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      $group addInst $inst
      incr adopted
      break
    }
  }
}
puts "regions: $adopted cells joined the group of the region they stand in"
