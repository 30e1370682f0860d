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
set block [ord::get_db_block]

# The routes of the touched nets were made in an earlier session, so each is taken off its pins and put back
# inside the incremental session, which marks it for the global router. Reset and scan enable trees are dont_touch,
# which is lifted for that moment.
set names [split [string trim [read [open $::env(ECO_NETS)]]] \n]
global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $inst setDoNotTouch $inst_held
  }
  $net setDoNotTouch $held
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
global_route -end_incremental
puts "eco route: $rerouted nets rerouted"

# antennas as in the flow's routing stage
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
repair_antennas
detailed_route {*}$route_args
set rounds 1
if {[repair_antennas]} { detailed_route {*}$route_args }
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} { error "eco route: unrouted nets remain" }

write_db $::env(ECO_OUT)
