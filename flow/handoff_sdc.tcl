set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $libs/$::env(SRAM_MASTER)_slow_1p08V_125C.lib
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# port budgets against the mean arrival of the built tree
# The mode's constraints resolve each budget to a register clock pin, here at the slow corner, so the parasitics
# are read first and the tree is declared built before the constraints are read.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)

# reference pins
foreach clock {clk cfg_clk} {
  set pin [dict get [at_mean_arrival $clock] -reference_pin]
  puts [format "handoff sdc: %s mean arrival %.4f ns, reference pin %s" $clock [mean_clock_arrival $clock] \
    [get_full_name $pin]]
}
