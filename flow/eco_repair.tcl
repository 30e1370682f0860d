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
set block [ord::get_db_block]

# timing on the router's extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
proc report_state {when} {
  puts [format "eco repair: %s, worst setup slack %.3f ns, worst hold slack %.3f ns" $when \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  puts "eco repair: $when, [sta::max_fanout_violation_count] fanout, [sta::max_capacitance_violation_count]\
    capacitance and [sta::max_slew_violation_count] slew violations over the whole design"
}
report_state "before repair"

# The repair is held to the nets that the patch touched: every other net and every cell that was placed before
# this stage is dont_touch for its length, so that no released cell is resized or moved and no released net is
# buffered. The flow's routed repair, run on the whole design, rebuffered released nets far from the patch.
set touched {}
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $net 1 }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
set locked {}
remove_fillers
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco repair: [dict size $touched] nets open to the repair, [llength $held_nets] nets and [llength $held_insts] cells held"

# Loads copied into released nets and the copied drivers' long nets are buffered to the Liberty's fanout and to
# the sign-off's capacitance and slew limits less a margin for the slow corner's 1.12 times the extraction. Setup and
# hold are repaired only where a miss is left, with the same nets open. A round's new nets are judged on estimates,
# so each round is routed and extracted, and the next round sees them as routed.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -droute_end_iter 64 -verbose 1]
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  if {[sta::worst_slack -max] < 0} { repair_timing -setup -setup_margin 0 }
  if {[sta::worst_slack -min] < 0} { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) }
  set new [expr {[llength [$block getInsts]] - $before}]
  puts "eco repair: round $round, $new cells added"
  if {$new} {
    detailed_placement
    check_placement
    # a round's cells stay where they are in the next, since their wires are routed
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  global_route -end_incremental
  if {!$new} break
  incr added $new

  # detailed route of the changed nets and antennas, as in the routing of the patch
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
puts "eco repair: $added cells added"

# the filler back, the held nets and cells free again, and the router's markers cleared as in the flow
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
filler_placement $::env(FILL_CELLS)
global_connect
if {$added} {
  check_antennas -report_file $::env(REPORTS_DIR)/eco_repair_antennas.log
  source $::env(ROUTE_ECO)
  if {![design_is_routed]} { error "eco repair: unrouted nets remain" }
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  report_state "after repair"
}
write_db $::env(ECO_OUT)
