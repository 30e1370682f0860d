set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set row_height 3.78

# srams by master, in the order of their index
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) ? [$inst getName] : [continue]}
}]]
if {[llength $srams] != 8} {
  error "expected eight $::env(SRAM_MASTER) instances, found [llength $srams]"
}
set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(SRAM_CHANNEL)

# two stacks of two pairs, flush with the north corners
# within a pair the upper sram stands in R0 with its pins down and the lower one in MX with its pins up, and the
# channel between them holds the pair's registers. The lower sram's pin edge sits on a row boundary.
foreach {stack_x pairs} [list $core_lx {0 1} [expr {$core_ux - $width}] {2 3}] {
  set top $core_uy
  foreach pair $pairs {
    set upper_y [expr {$top - $height}]
    set lower_top [expr {$core_ly + floor(($upper_y - $channel - $core_ly) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [lindex $srams [expr {2 * $pair}]] -location [list $stack_x $upper_y] -orientation R0 -exact
    place_macro -macro_name [lindex $srams [expr {2 * $pair + 1}]] -location [list $stack_x [expr {$lower_top - $height}]] -orientation MX -exact
    set top [expr {$lower_top - $height}]
  }
}

foreach name $srams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "macros: $name [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
