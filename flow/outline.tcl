set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and sram area of the synthesized netlist
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set source "synthesized netlist"
if {[info exists ::env(CELL_AREA_ESTIMATE)] && $::env(CELL_AREA_ESTIMATE) ne ""} {
  set cell_area [expr {$::env(CELL_AREA_ESTIMATE) * 1e6}]
  set source "planning estimate"
}

# core at the target utilization and aspect ratio, snapped to rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization $::env(TARGET_UTILIZATION)
set aspect $::env(ASPECT_RATIO)
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set sites [expr {round($rows * $row_height * $aspect / $site_width)}]

# the outline fixed at RTL freeze, in sites and rows
if {[info exists ::env(FROZEN_SITES)] && $::env(FROZEN_SITES) ne ""} {
  set sites $::env(FROZEN_SITES)
  set rows $::env(FROZEN_ROWS)
  set source "$source, outline fixed at $sites sites and $rows rows"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

puts "outline: cell area [format %.4f [expr {$cell_area / 1e6}]] mm2 ($source), SRAM area [format %.4f [expr {$sram_area / 1e6}]] mm2"
puts "outline: core area ([format %.4f [expr {$cell_area / 1e6}]] + [format %.4f [expr {$sram_area / 1e6}]]) / $utilization = [format %.4f [expr {$core_area / 1e6}]] mm2"
puts "outline: core [format %.2f $core_width] x [format %.2f $core_height] um ($sites sites, $rows rows), aspect [format %.4f [expr {$core_width / $core_height}]]"
puts "outline: starting utilization [format %.4f [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]"

set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
