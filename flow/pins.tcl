source [file join [file dirname [info script]] geometry.tcl]

set die [$block getDieArea]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set pin_layer $::env(PIN_LAYER)

# south edge in the order of the neighbours' buses, west to east
set south_order {}
set order_file [open $::env(SOUTH_PIN_ORDER)]
foreach line [split [read $order_file] "\n"] {
  if {[string trim $line] ne ""} { lappend south_order [string trim $line] }
}
close $order_file
set south_ports [lmap bterm [$block getBTerms] {
  expr {[regexp {^(smp|chp)_} [$bterm getName]] ? [$bterm getName] : [continue]}
}]
if {[lsort $south_order] ne [lsort $south_ports]} {
  error "the south pin order file does not list exactly the ports smp_* and chp_*"
}
set chip_pins [lmap name $south_order { expr {[string match chp_* $name] ? $name : [continue]} }]
set sample_order [lmap name $south_order { expr {[string match smp_* $name] ? $name : [continue]} }]

set sample_x [snap [expr {([lindex $window_box 0] + [lindex $window_box 2] - ([llength $sample_order] - 1) * $south_pitch) / 2}] $site_width]
foreach name $sample_order {
  place_pin -pin_name $name -layer $pin_layer -location [list $sample_x $die_ly] -force_to_die_boundary
  set sample_x [expr {$sample_x + $south_pitch}]
}
set chip_x [snap [expr {([lindex $carrier_box 0] + [lindex $carrier_box 2] - ([llength $chip_pins] - 1) * $south_pitch) / 2}] $site_width]
foreach name $chip_pins {
  place_pin -pin_name $name -layer $pin_layer -location [list $chip_x $die_ly] -force_to_die_boundary
  set chip_x [expr {$chip_x + $south_pitch}]
}

# north edge, between the sram stacks, clocks and resets in the centre
proc ports_like {block patterns} {
  set names {}
  foreach pattern $patterns {
    set group [lmap bterm [$block getBTerms] { expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]} }]
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
set north_west [ports_like $block {bist_wdata* bist_addr* bist_bank* bist_wen bist_ren bist_en scan_in* scan_out* scan_en scan_mode frm_strobe}]
set north_centre [ports_like $block {rst_n clk cfg_clk cfg_rst_n}]
set north_east [ports_like $block {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata* bist_rdata*}]

set keep_out $::env(NORTH_PIN_KEEP_OUT)
set centre_pitch 4.8
set centre [snap [expr {($column_lx + $column_ux) / 2}] $site_width]
set centre_lx [expr {$centre - ([llength $north_centre] - 1) * $centre_pitch / 2}]
set west_lx [expr {$column_lx + $keep_out}]
set west_ux [expr {$centre_lx - $centre_pitch}]
set east_lx [expr {$centre_lx + [llength $north_centre] * $centre_pitch}]
set east_ux [expr {$column_ux - $keep_out}]
set west_pitch [expr {floor(($west_ux - $west_lx) / ([llength $north_west] - 1) / $site_width) * $site_width}]
set east_pitch [expr {floor(($east_ux - $east_lx) / ([llength $north_east] - 1) / $site_width) * $site_width}]
if {$west_pitch < 2 * $site_width || $east_pitch < 2 * $site_width} {
  error "north pins do not fit between the sram stacks (pitch $west_pitch and $east_pitch um)"
}
puts "pins: north pitch $west_pitch um west, $east_pitch um east, between x = $west_lx and $east_ux"

set x [snap [expr {$west_ux - ([llength $north_west] - 1) * $west_pitch}] $site_width]
foreach name $north_west {
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_uy] -force_to_die_boundary
  set x [expr {$x + $west_pitch}]
}
set x [snap $centre_lx $site_width]
foreach name $north_centre {
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_uy] -force_to_die_boundary
  set x [expr {$x + $centre_pitch}]
}
set x [snap $east_lx $site_width]
foreach name $north_east {
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_uy] -force_to_die_boundary
  set x [expr {$x + $east_pitch}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
}
