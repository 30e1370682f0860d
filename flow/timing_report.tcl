# final timing of one corner, on the parasitics that the sign-off reads
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner $::env(REPORT_CORNER)
set views [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells sram
read_liberty $libs/sg13g2_stdcell_$cells.lib
read_liberty $libs/$::env(SRAM_MASTER)_$sram.lib
read_db $::env(REPORT_ODB)

# the port budgets count from the mean clock arrival, so the parasitics are read before the constraints and again
# after them, once the loads are set
set spef $::env(REPORT_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# worst endpoints
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
# A latch whose data arrives while it is open borrows what it needs and reads zero slack there, so for setup the
# latches' data pins are named on lines of their own and the endpoint lines list the other worst ends.
set latch_ends [dict create]
if {$check eq "setup"} {
  foreach pin [all_registers -level_sensitive -data_pins] {
    dict set latch_ends [get_full_name $pin] 1
  }
  foreach name [lsort [dict keys $latch_ends]] {
    puts "latch_end $name"
  }
}
set paths [find_timing_paths -path_delay $delay -group_path_count [expr {200 + [dict size $latch_ends]}] \
  -endpoint_path_count 1 -sort_by_slack]
set listed 0
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  if {[dict exists $latch_ends $end]} continue
  puts [format "endpoint %s %s %.6f %s" $check $corner [get_property $path slack] $end]
  if {[incr listed] == 100} break
}

# worst slack at each data port and the mean clock arrival that the budgets count from, for the models' check
set inputs [get_ports {smp_* frm_strobe cfg_req cfg_we cfg_addr* cfg_wdata*}]
set outputs [get_ports {chp_* cfg_ack cfg_rdata*}]
foreach path [find_timing_paths -from $inputs -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
  puts [format "port %s %s %.6f %s" $check $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
foreach path [find_timing_paths -to $outputs -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
  puts [format "port %s %s %.6f %s" $check $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
foreach clock {clk cfg_clk} {
  puts [format "mean clock arrival %s %s %.6f" $clock $corner [mean_clock_arrival $clock]]
}

source [file join [file dirname [info script]] clock_report.tcl]
if {$corner eq "slow"} {
  source [file join [file dirname [info script]] window_report.tcl]
}
