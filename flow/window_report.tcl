set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# window register file: region, peak density and worst read-path slack
# the region, or after the tree its box as kept on the block
set region [$block findRegion u_window]
if {$region ne "NULL"} {
  set region_box [lindex [$region getBoundaries] 0]
} else {
  set kept [odb::dbStringProperty_find $block "region u_window"]
  if {$kept eq "NULL"} { error "window report: no region u_window and no kept box" }
  set region_box [odb::Rect [lindex [$kept getValue] 0] [lindex [$kept getValue] 1] [lindex [$kept getValue] 2] [lindex [$kept getValue] 3]]
}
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
set read_paths [find_timing_paths -path_delay max -from [get_cells -quiet u_timing.*] \
  -through [get_cells -quiet u_window.*] -to [get_cells -quiet u_lane*] -group_path_count 5]
if {![llength $read_paths]} { error "window report: no read path from u_timing through u_window to the lanes" }
puts [format "window read paths: worst slack %.3f ns, from %s to %s" [get_property [lindex $read_paths 0] slack] \
  [get_full_name [get_property [lindex $read_paths 0] startpoint]] [get_full_name [get_property [lindex $read_paths 0] endpoint]]]
report_checks -path_delay max -from [get_cells -quiet u_timing.*] -through [get_cells -quiet u_window.*] \
  -to [get_cells -quiet u_lane*] -group_path_count 5 -format end

# each lane's cells against the region, trimmed by 1% at each side
foreach lane {u_lane0 u_lane1} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![regexp "(^|\[./\])${lane}\[./\]" [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {![llength $xs]} { error "window report: no cell of $lane" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 100}]
  set high [expr {[llength $xs] - 1 - $low}]
  lassign [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] lane_lx lane_ly lane_ux lane_uy
  set gap_x [expr {max(0, $lane_lx - [$region_box xMax], [$region_box xMin] - $lane_ux)}]
  set gap_y [expr {max(0, $lane_ly - [$region_box yMax], [$region_box yMin] - $lane_uy)}]
  puts [format "window lane: %s cells %.1f to %.1f um in x, %.1f to %.1f um in y, %.1f um from the region" $lane \
    [expr {double($lane_lx) / $dbu}] [expr {double($lane_ux) / $dbu}] [expr {double($lane_ly) / $dbu}] \
    [expr {double($lane_uy) / $dbu}] [expr {double(max($gap_x, $gap_y)) / $dbu}]]
}
