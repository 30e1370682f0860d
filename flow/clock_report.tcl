# clock arrival at the registers on port paths, for each clock, and at the srams against their read registers
proc clock_arrivals {pins} {
  set values {}
  foreach pin $pins { lappend values [get_property $pin arrival_max_rise] }
  return $values
}

# flops only: a clock gate on a port path stands ahead of its branch and is early by design
proc clock_pins_of {registers clock} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $registers -filter "is_clock"] {
    if {[get_pins -quiet [get_full_name [get_property $pin instance]]/GCLK] ne ""} continue
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} { lappend pins $pin }
  }
  return $pins
}

# data ports only, since the scan enable and the resets reach every register
set data_inputs [get_ports {smp_* frm_strobe cfg_req cfg_we cfg_addr* cfg_wdata* bist_en bist_bank* bist_addr* bist_wen
  bist_ren bist_wdata* scan_in*}]
set port_registers [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
foreach clock {clk cfg_clk} {
  set pins [clock_pins_of [get_cells $port_registers] $clock]
  if {![llength $pins]} { error "clock report: no port register on $clock" }
  set values [clock_arrivals $pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock report: %s port registers %d, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns, %.3f ns from the mean at most" \
    $clock [llength $pins] $low $high $mean [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

set block [ord::get_db_block]
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set name [$sram getName]
  set captures {}
  foreach pin [$sram getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {[$load getIoType] eq "INPUT" && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend captures [get_pins [[$load getInst] getName]/CLK]
      }
    }
  }
  set values [clock_arrivals $captures]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set clocked [get_property [get_pins $name/A_CLK] arrival_max_rise]
  puts [format "clock report: %s clock %.3f ns, read registers %.3f ns, %.3f ns early" $name $clocked $mean \
    [expr {$mean - $clocked}]]
}
