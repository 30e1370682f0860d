set block [ord::get_db_block]

# the legalizer keeps every region to its own group's cells, so each cell joins the group of the region it stands
# in after placement and repair, and a cell that repair moved out of every region leaves its group. Only the held
# regions keep their cells wherever these stand.
set boxes {}
set held {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  if {$group eq ""} continue
  if {[lsearch -exact $::env(HELD_REGIONS) [$region getName]] >= 0} { lappend held $group }
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

set joined 0
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set own [$inst getGroup]
  if {$own ne "NULL" && [lsearch -exact $held $own] >= 0} continue
  lassign [$inst getLocation] x y
  set target "NULL"
  foreach box $boxes {
    lassign $box lx ly ux uy group
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      set target $group
      break
    }
  }
  if {$target eq $own} continue
  if {$own ne "NULL"} { $own removeInst $inst }
  if {$target ne "NULL"} {
    $target addInst $inst
    incr joined
  } else {
    incr released
  }
}
puts "regions: $joined cells joined the group of the region they stand in, $released left every group"
