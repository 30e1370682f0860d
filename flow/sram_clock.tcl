set block [ord::get_db_block]

# The read data leaves an sram about 6.8 ns after its clock at the slow corner, so each sram takes its clock
# through a buffer of its own beside the macro, from the branch of the tree that clocks its own read registers,
# as many levels up as make it earlier than those registers by the advance. Sharing the registers' branch keeps
# the advance when extraction moves every arrival after routing.
estimate_parasitics -placement

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} { return $pin }
  }
  return "NULL"
}

# a tap behind a clock gate would gate the sram, whose clock is free
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] eq "GCLK"} { return 0 }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 1
}

set advance $::env(SRAM_CLOCK_ADVANCE)
set buffer_delay 0.12
# a tree level is worth about 0.2 ns, so a tap up to 0.05 ns late of the target is taken before the next level up
set tolerance 0.05
set ::sram_clock_report {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set name [$sram getName]

  # read registers and the leaf that clocks most of them
  set arrivals {}
  set leaves [dict create]
  foreach pin [$sram getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {[$load getIoType] ne "INPUT" || $clock eq "NULL"} continue
      lappend arrivals [arrival [[$load getInst] getName]/CLK]
      dict incr leaves [$clock getNet]
    }
  }
  if {![llength $arrivals]} { error "sram clock: $name has no read register" }
  set target [expr {[mean $arrivals] - $advance}]
  set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]

  # up the branch until the tap is early enough and has room for one more load
  set net $leaf
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "sram clock: the branch of $name ends without an early enough tap" }
    set inst [$driver getInst]
    set early [expr {[arrival [$inst getName]/[[$driver getMTerm] getName]] + $buffer_delay <= $target + $tolerance}]
    if {$early && [llength [$net getITerms]] <= 8 && $net ne $leaf && [ungated $net]} break
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "sram clock: the branch of $name ends at [$inst getName] without an early enough tap"
    }
    set net [$input getNet]
  }

  set box [$sram getBBox]
  set clock_pin [$sram findITerm A_CLK]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_clock_buffer]
  set clock_net [odb::dbNet_create $block ${name}_clock]
  $clock_net setSigType CLOCK
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [[$clock_pin getBBox] xCenter] \
    [expr {[$sram getOrient] eq "R0" ? [$box yMin] - round(8 * $dbu) : [$box yMax] + round(4 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $clock_net
  foreach pin_name {A_CLK A_BIST_CLK} {
    set pin [$sram findITerm $pin_name]
    $pin disconnect
    $pin connect $clock_net
  }
  lappend ::sram_clock_report [list $name [$net getName] [mean $arrivals]]
}

detailed_placement
estimate_parasitics -placement

# a tap one level up is up to 0.2 ns earlier than asked, so buffers go in front of the sram's own buffer, one a
# round, until the advance is within a trim step of the target
# The advance grew by up to 0.071 ns from this estimate to the routed layout (run release-5, where an sram left
# 0.049 ns over the target here ended 0.020 ns over the 0.4 ns that make check-reports allows), so the step is
# 0.02 ns.
set trim 0.02
set firsts [dict create]
foreach entry $::sram_clock_report {
  set name [lindex $entry 0]
  dict set firsts $name [$block findInst ${name}_clock_buffer]
}
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach entry $::sram_clock_report {
    lassign $entry name tap captured
    if {$captured - [arrival $name/A_CLK] - $advance <= $trim} continue
    set first [dict get $firsts $name]
    set tap_net [[$first findITerm A] getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_clock_delay_$round]
    set delay_net [odb::dbNet_create $block ${name}_clock_$round]
    $delay_net setSigType CLOCK
    $delay setLocation {*}[$first getLocation]
    $delay setPlacementStatus PLACED
    [$first findITerm A] disconnect
    [$delay findITerm A] connect $tap_net
    [$delay findITerm X] connect $delay_net
    [$first findITerm A] connect $delay_net
    dict set firsts $name $delay
    incr added
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}

foreach entry $::sram_clock_report {
  lassign $entry name tap captured
  set clocked [arrival $name/A_CLK]
  puts [format "sram clock: %s from %s at %.3f ns, read registers at %.3f ns, %.3f ns early (target %.3f)" \
    $name $tap $clocked $captured [expr {$captured - $clocked}] $advance]
}
