set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set site_width 0.48
set row_height 3.78

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# sram stacks
set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel $::env(SRAM_CHANNEL)
set stack_height [expr {4 * $sram_height + 2 * ($channel + $row_height)}]
set stack_bottom [expr {$core_uy - $stack_height}]
set column_lx [expr {$core_lx + $sram_width}]
set column_ux [expr {$core_ux - $sram_width}]

# region areas from the cell area of each unit, by instance name
set region_area [dict create u_window 0.0 u_lane0 0.0 u_lane1 0.0 u_timing 0.0 u_carrier 0.0]
foreach inst [$block getInsts] {
  if {![regexp {(?:^|[./])(u_window|u_lane0|u_lane1|u_timing|u_carrier)[./]} [$inst getName] -> unit]} continue
  set master [$inst getMaster]
  set density [expr {$unit eq "u_window" ? $::env(WINDOW_DENSITY) : $::env(REGION_DENSITY)}]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu / $density}]
  dict set region_area $unit [expr {[dict get $region_area $unit] + $area}]
}

# sample pins under the window
set sample_pins [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match smp_* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set south_pitch $::env(SOUTH_PIN_PITCH)

# south band: lane 0, the window column and lane 1 side by side and as tall as the band, the timing loop over the
# window, the carrier to the east
set band_height [expr {$stack_bottom - $core_ly - $row_height}]
set column_area [expr {[dict get $region_area u_window] + [dict get $region_area u_timing]}]
set window_width [snap [expr {max([llength $sample_pins] * $south_pitch, $column_area / $band_height)}] $site_width]
set window_height [snap [expr {[dict get $region_area u_window] / $window_width}] $row_height]
set lane_width [snap [expr {max([dict get $region_area u_lane0], [dict get $region_area u_lane1]) / $band_height}] $site_width]

set lane0_box [list $core_lx $core_ly [expr {$core_lx + $lane_width}] [expr {$core_ly + $band_height}]]
set window_lx [lindex $lane0_box 2]
set window_box [list $window_lx $core_ly [expr {$window_lx + $window_width}] [expr {$core_ly + $window_height}]]
set timing_box [list $window_lx [lindex $window_box 3] [lindex $window_box 2] [expr {$core_ly + $band_height}]]
set lane1_lx [lindex $window_box 2]
set lane1_box [list $lane1_lx $core_ly [expr {$lane1_lx + $lane_width}] [expr {$core_ly + $band_height}]]
set carrier_lx [lindex $lane1_box 2]
set carrier_width [expr {$core_ux - $carrier_lx}]
set carrier_height [snap [expr {min($band_height, max(20 * $row_height, [dict get $region_area u_carrier] / $carrier_width))}] $row_height]
set carrier_box [list $carrier_lx $core_ly $core_ux [expr {$core_ly + $carrier_height}]]

if {$carrier_width < 100.0 || $window_height >= $band_height} {
  error "south band does not fit: carrier width $carrier_width um, window height $window_height um in a band of $band_height um"
}
