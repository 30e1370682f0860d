set block [ord::get_db_block]

proc router_markers {block} {
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL"} { return {} }
  set markers {}
  foreach type [$category getMarkerCategories] { lappend markers {*}[$type getMarkers] }
  return $markers
}

# a cell whose pins the router cannot reach between the supply wires moves off its sites to the nearest free
# ones, with every other cell locked, and its nets and the marked nets are routed again
for {set round 1} {$round <= 3} {incr round} {
  set markers [router_markers $block]
  if {![llength $markers]} break
  set moved {}
  set nets {}
  foreach marker $markers {
    foreach source [$marker getSources] {
      switch [$source getTypeName] {
        dbInst {
          set inst [$block findInst [$source getName]]
          if {![$inst isFixed] && ![[$inst getMaster] isBlock] && [lsearch -exact $moved $inst] < 0} {
            lappend moved $inst
          }
        }
        dbNet { lappend nets [$block findNet [$source getName]] }
      }
    }
  }
  puts "route eco: round $round, [llength $markers] violations, [llength $moved] cells to move, [llength $nets] nets"

  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages {}
  foreach inst $moved {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} { lappend nets [$pin getNet] }
    }
  }
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $moved {
    puts "route eco: [$inst getName] now at [lmap value [$inst getLocation] { expr {$value / 1000.0} }]"
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}
puts "route eco: [llength [router_markers $block]] router violations left"
