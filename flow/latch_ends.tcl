# The routed repair's view of the latches.
# A latch whose data arrives while it is open borrows the time that it needs, and the timer then reads its data pin
# at zero slack, however much of the open phase is left. A repair that aims at a margin above zero counts every such
# pin as a miss that it can never mend: with the 8,652 latches of the segment descriptors, the routed repair stopped
# at zero slack on a latch, took each round as gaining nothing, and left flip-flop paths that the fill took below
# zero (run release-7). While the repair runs, the latches' data pins are held instead to a maximum delay that ends
# at the latch's closing edge less the library's setup time (0.161 ns for sg13g2_dlhrq_1 at the slow corner, 0.2 ns
# allowed), so that each reads the borrow that it has left and the repair aims at the flip-flop and port ends. The
# paths that leave the latches then count from the opening edge in the repair's view, up to their borrow better
# than they are, so the repair is called with no sizing down and no buffer removal (tools/routed_repair.tcl). Hold
# checks are untouched, and the exception goes again before anything is reported or written: the flow's reports,
# its constraints and the sign-off time the latches with borrowing.
proc latch_ends_out {} {
  set ::latch_data_pins [get_pins -of_objects [all_registers -level_sensitive -cells] -filter "name == D"]
  set ::latch_close [expr {[get_property [get_clocks clk] period] / 2.0 - 0.2}]
  if {[llength $::latch_data_pins] > 0} {
    set_max_delay $::latch_close -to $::latch_data_pins
  }
  puts [format "latch data pins held to %.3f ns in the repair: %d" $::latch_close [llength $::latch_data_pins]]
}
proc latch_ends_in {} {
  if {[llength $::latch_data_pins] > 0} {
    unset_path_exceptions -setup -to $::latch_data_pins
  }
  puts "latch data pins back to the latch checks: [llength $::latch_data_pins]"
}
