# endpoint slack and net loads of one corner, on the sign-off's parasitics, on the repairs' placement estimate or on
# the routed repair's extraction
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner $::env(REPORT_CORNER)
set views [dict create slow {slow_1p08V_125C slow_1p08V_125C max} fast {fast_1p32V_m40C fast_1p32V_m55C min}]
lassign [dict get $views $corner] cells sram delay
define_corners $corner
read_liberty -corner $corner $libs/sg13g2_stdcell_$cells.lib
read_liberty -corner $corner $libs/$::env(SRAM_MASTER)_$sram.lib
read_db $::env(REPORT_ODB)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(REPORT_PARASITICS) {
  signoff { read_spef $::env(REPORT_SPEF) }
  estimate {
    source $::env(REPAIR_SETTINGS)
    estimate_parasitics -placement
  }
  extract { extract_parasitics -for_timing -ext_model_file $::env(EXTRACT_RULES) }
}
report_worst_slack -$delay -digits 3

set out [open $::env(REPORT_OUT) w]
foreach path [find_timing_paths -path_delay $delay -group_path_count 30000 -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "endpoint %.6f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# wire and pin load of every net with a driver and a load
set sta_corner [sta::cmd_corner]
foreach net [get_nets -hierarchical *] {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] < 2} continue
  puts $out [format "net %g %g %s" [$net wire_capacitance $sta_corner $delay] [$net pin_capacitance $sta_corner $delay] \
    [get_full_name $net]]
}
close $out
