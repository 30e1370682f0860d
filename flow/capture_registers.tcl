set block [ord::get_db_block]

# sram read registers
# the read data has under half a nanosecond left after the SRAM's clock to output, so each bit's register is placed
# in the channel right at its pin, in the two rows next to the pin edge, and held there.
set placed 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$sram getBBox]
  set pins_down [expr {[$sram getOrient] eq "R0"}]

  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {$pins_down && [$row_box yMax] <= [$box yMin]} { lappend rows [list [$row_box yMin] $row] }
    if {!$pins_down && [$row_box yMin] >= [$box yMax]} { lappend rows [list [$row_box yMin] $row] }
  }
  set rows [lrange [lsort -integer -index 0 {*}[expr {$pins_down ? "-decreasing" : ""}] $rows] 0 1]

  set captures {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCE] ne "NULL"} {
        lappend captures [list [[$iterm getBBox] xCenter] [$load getInst]]
      }
    }
  }

  set index 0
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x flop
    set row [lindex $rows [expr {$index % 2} ] 1]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + round(($pin_x - [[$flop getMaster] getWidth] / 2 - [$row_box xMin]) / double($site)) * $site}]
    set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - [[$flop getMaster] getWidth]))}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$row_box yMin]
    $flop setPlacementStatus FIRM
    incr index
    incr placed
  }
}
puts "capture registers: $placed placed at their SRAM pins"
