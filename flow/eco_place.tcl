read_db $::env(ECO_IN)
set block [ord::get_db_block]

# new cells start at the mean of their placed neighbours, in rounds so that a chain of new cells follows its ends
set new [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]} }]
puts "eco place: [llength $new] new cells"
for {set round 1} {$round <= 6} {incr round} {
  set waiting 0
  foreach inst $new {
    if {[$inst getPlacementStatus] ne "NONE" && $round > 1 && [info exists moved($inst)]} continue
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        set box [$neighbour getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    if {![llength $xs]} { incr waiting; continue }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set moved($inst) 1
  }
  if {!$waiting} break
}
set unplaced [lmap inst $new { expr {[$inst getPlacementStatus] eq "NONE" ? [$inst getName] : [continue]} }]
if {[llength $unplaced]} { error "eco place: [llength $unplaced] new cells have no placed neighbour, such as [lindex $unplaced 0]" }

# only the new cells move: every other cell is locked while the filler is out
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists moved($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set dbu [$block getDbUnitsPerMicron]
foreach inst $new {
  lassign [$inst getLocation] x y
  puts "eco place: [$inst getName] [[$inst getMaster] getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
