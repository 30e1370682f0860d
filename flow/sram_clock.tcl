set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the read data leaves an sram about 6.8 ns after its clock at the slow corner, so each sram takes its clock from
# a point of the tree that is earlier than its read registers by the advance, through a buffer of its own beside
# the macro
estimate_parasitics -placement

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set advance $::env(SRAM_CLOCK_ADVANCE)
set reach [expr {round(400.0 * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk [$inst getName]]} continue
  set output [$inst findITerm X]
  if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] > 7} continue
  lappend taps [list $inst [arrival [$inst getName]/X]]
}
if {![llength $taps]} { error "sram clock: no tap of the clk tree found" }

set ::sram_clock_report {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set name [$sram getName]

  # read registers of this sram
  set captures {}
  foreach pin [$sram getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {[$load getIoType] eq "INPUT" && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend captures [arrival [[$load getInst] getName]/CLK]
      }
    }
  }
  if {![llength $captures]} { error "sram clock: $name has no read register" }
  set target [expr {[mean $captures] - $advance}]

  # the buffer adds its own delay, taken from a first trial at the nearest tap
  set box [$sram getBBox]
  set clock_pin [$sram findITerm A_CLK]
  lassign [list [[$clock_pin getBBox] xCenter] [[$clock_pin getBBox] yCenter]] x y
  set best ""
  set best_error 1e9
  foreach tap $taps {
    lassign $tap inst tap_arrival
    lassign [$inst getLocation] tx ty
    if {abs($tx - $x) + abs($ty - $y) > $reach} continue
    set error [expr {abs($tap_arrival + 0.15 - $target)}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  if {$best eq ""} { error "sram clock: no tap of the clk tree within reach of $name" }
  lassign $best tap_inst tap_arrival

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $buffer setLocation $x [expr {[$sram getOrient] eq "R0" ? [$box yMin] - round(8 * $dbu) : [$box yMax] + round(4 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$tap_inst findITerm X] getNet]
  [$buffer findITerm X] connect $net
  foreach pin_name {A_CLK A_BIST_CLK} {
    set pin [$sram findITerm $pin_name]
    $pin disconnect
    $pin connect $net
  }
  lappend ::sram_clock_report [list $name [$tap_inst getName] $target [mean $captures]]
}

detailed_placement
estimate_parasitics -placement

# the wire from the tap is only known once placed, so each buffer moves to the tap that corrects its error, twice
proc nearest_tap {taps x y reach wanted} {
  set best ""
  set best_error 1e9
  foreach tap $taps {
    lassign $tap inst tap_arrival
    lassign [$inst getLocation] tx ty
    if {abs($tx - $x) + abs($ty - $y) > $reach} continue
    if {[llength [[[$inst findITerm X] getNet] getITerms]] > 7} continue
    set error [expr {abs($tap_arrival - $wanted)}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  return $best
}
foreach round {1 2} {
  set moved 0
  set next {}
  foreach entry $::sram_clock_report {
    lassign $entry name tap target captured
    set error [expr {[arrival $name/A_CLK] - $target}]
    if {abs($error) > 0.05} {
      set buffer [$block findInst ${name}_clock_buffer]
      lassign [$buffer getLocation] x y
      set best [nearest_tap $taps $x $y $reach [expr {[arrival $tap/X] - $error}]]
      if {$best ne "" && [[lindex $best 0] getName] ne $tap} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[[lindex $best 0] findITerm X] getNet]
        set tap [[lindex $best 0] getName]
        incr moved
      }
    }
    lappend next [list $name $tap $target $captured]
  }
  set ::sram_clock_report $next
  estimate_parasitics -placement
  if {!$moved} break
}

foreach entry $::sram_clock_report {
  lassign $entry name tap target captured
  set clocked [arrival $name/A_CLK]
  puts [format "sram clock: %s from %s at %.3f ns, read registers at %.3f ns, %.3f ns early (target %.3f)" \
    $name $tap $clocked $captured [expr {$captured - $clocked}] $advance]
}
