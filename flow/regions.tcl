source [file join [file dirname [info script]] geometry.tcl]

# one region for each unit that the flow settings name
set boxes [dict create u_window $window_box u_lane0 $lane0_box u_lane1 $lane1_box u_timing $timing_box u_carrier $carrier_box]
foreach unit $::env(PLACE_REGIONS) {
  set box [dict get $boxes $unit]
  set members [lmap inst [$block getInsts] { expr {[regexp "(^|\[./\])${unit}\[./\]" [$inst getName]] ? $inst : [continue]} }]
  if {![llength $members]} continue
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] lx ly ux uy
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region $unit]
  foreach inst $members { $group addInst $inst }
  puts "regions: $unit [llength $members] cells in [format {%.1f %.1f %.1f %.1f} {*}$box]"
}

