set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout cap slew} -digits 3

# window register file: region, peak density and worst read-path slack
set region_box [lindex [[$block findRegion u_window] getBoundaries] 0]
set bin 20.0
set bins [dict create]
set members 0
set outside 0
foreach inst [$block getInsts] {
  if {![string match u_window.* [$inst getName]]} continue
  incr members
  set box [$inst getBBox]
  if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax] ||
      [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} {
    incr outside
  }
}
set bin_size [expr {round($bin * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax] ||
      [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} continue
  for {set x [expr {[$box xMin] / $bin_size}]} {$x * $bin_size < [$box xMax]} {incr x} {
    for {set y [expr {[$box yMin] / $bin_size}]} {$y * $bin_size < [$box yMax]} {incr y} {
      set width [expr {min([$box xMax], ($x + 1) * $bin_size) - max([$box xMin], $x * $bin_size)}]
      set height [expr {min([$box yMax], ($y + 1) * $bin_size) - max([$box yMin], $y * $bin_size)}]
      dict incr bins [list $x $y] [expr {$width * $height}]
    }
  }
}
set peak 0.0
dict for {key area} $bins { set peak [expr {max($peak, double($area) / $bin_size / $bin_size)}] }
puts "window region: $members cells, $outside outside the region, peak density [format %.2f $peak] in ${bin} um bins"
report_checks -path_delay max -scenes slow -from [get_cells -quiet u_timing.*] -through [get_cells -quiet u_window.*] \
  -to [get_cells -quiet u_lane*] -group_path_count 5 -format end
