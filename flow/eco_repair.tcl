set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
define_corners slow fast
read_liberty -corner slow $libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $libs/$::env(SRAM_MASTER)_slow_1p08V_125C.lib
read_liberty -corner fast $libs/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $libs/$::env(SRAM_MASTER)_fast_1p32V_m55C.lib
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# timing on the router's extraction; the routed repair of the flow runs only where the patch left a miss
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco repair: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]

# copied cones add loads to released drivers, so fanout and capacitance start the repair as well
set fanout [sta::max_fanout_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set slew [sta::max_slew_violation_count]
puts "eco repair: $fanout fanout, $capacitance capacitance and $slew slew violations"

if {$setup < 0 || $hold < 0 || $fanout || $capacitance || $slew} {
  puts "eco repair: routed repair"

  # released and copied cells stay where they are, and only the repair's own cells are placed, with the filler out
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(ROUTED_REPAIR)
  foreach inst $locked { $inst setPlacementStatus PLACED }
  filler_placement $::env(FILL_CELLS)
  source $::env(ROUTE_ECO)
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  puts [format "eco repair: after repair, worst setup slack %.3f ns, worst hold slack %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  puts "eco repair: after repair, [sta::max_fanout_violation_count] fanout, [sta::max_capacitance_violation_count]\
    capacitance and [sta::max_slew_violation_count] slew violations"
} else {
  puts "eco repair: nothing to repair"
}
write_db $::env(ECO_OUT)
