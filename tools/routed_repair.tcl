# the last repair, on the routed layout with extracted parasitics: the sign-off reads long nets that detour
# round congestion at up to half as much load again as the estimates of the earlier repairs
source $::env(REPAIR_SETTINGS)

# drivers are held to 260 fF here, under the Liberty's 300 fF, since the sign-off's slow corner reads the
# extracted capacitance times 1.12
set_max_capacitance 0.26 [current_design]
# a share of 1.5% of the period keeps 118 ps and 15% more wire capacitance near the target in hand, since the
# sign-off reads the nominal extraction times 1.12 at the slow corner and the chip's fill adds more
# Five rounds: with three, the repair on the layout of the finer SRAM clock trim ended at +0.132 ns in its own
# reading and setup with the fill at -0.048 ns (run recovery-8); five gave +0.362 and +0.200 ns (run recovery-9).
# The latches' data pins stand under a maximum delay while this runs (flow/latch_ends.tcl), which reads the paths
# behind them from the latches' opening edge: no cell is sized down and no buffer taken out, so that those paths
# keep what they have.
repair_routed_timing -rounds 5 -fill_share 0.015 -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -repair_args [list -skip_size_down -skip_buffer_removal] \
  -design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)]
