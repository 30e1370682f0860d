# channels between the facing srams of each pair, from the srams' places
proc sram_channels {} {
  set block [ord::get_db_block]
  set srams [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) ? [$inst getName] : [continue]}
  }]]
  set channels {}
  foreach {upper lower} $srams {
    set top [[$block findInst $upper] getBBox]
    set bottom [[$block findInst $lower] getBBox]
    lappend channels [list [$top xMin] [$bottom yMax] [$top xMax] [$top yMin]]
  }
  return $channels
}
