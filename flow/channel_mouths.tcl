source [file join [file dirname [info script]] channels.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# channel mouths
# the 270 or so read, write and address nets of a pair leave its channel sideways on Metal3 and Metal5, so the
# logic keeps off a band of the centre column in front of each mouth and leaves its tracks to them.
set depth [expr {round($::env(CHANNEL_MOUTH_DEPTH) * $dbu)}]
set core [$block getCoreArea]
foreach channel [sram_channels] {
  lassign $channel lx ly ux uy
  if {$lx == [$core xMin]} {
    set mouth [list $ux $ly [expr {$ux + $depth}] $uy]
  } else {
    set mouth [list [expr {$lx - $depth}] $ly $lx $uy]
  }
  set blockage [odb::dbBlockage_create $block {*}$mouth]
  $blockage setSoft
  puts "channels: soft blockage at [lmap value $mouth { format %.2f [expr {$value / double($dbu)}] }]"
}
