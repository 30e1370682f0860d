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
set paths [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 99] {
  puts [format "endpoint %s %s %.6f %s" $check $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

source [file join [file dirname [info script]] clock_report.tcl]
if {$corner eq "slow"} {
  source [file join [file dirname [info script]] window_report.tcl]
}
