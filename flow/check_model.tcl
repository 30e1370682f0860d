set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::env(CHECK_CORNER).lib
puts "model check: kit read"
read_liberty $::env(CHECK_MODEL)
puts "model check: model read"
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(CHECK_TOP)
puts "model check: linked"

# clocks at the block's pins
# With ideal clocks the timer takes the model's clock tree arcs out of its other arcs, so the clocks are propagated
# and the arcs keep the tree inside the block, as they do at the chip's top.
create_clock -name clk -period 7.843 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]

# on-chip variation
# The model's arcs are nominal delays, so the block's own derates are applied to them here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budgets from the mean clock arrival at the block's registers
set core $::env(CHECK_CLK_ARRIVAL)
set config $::env(CHECK_CFG_CLK_ARRIVAL)
set samples [get_ports {smp_valid smp_i[*] smp_q[*] frm_strobe}]
set_input_delay -clock clk -max [expr {$core + 3.1}] $samples
set_input_delay -clock clk -min $core $samples
set chips [get_ports {chp_valid[*] chp_pilot[*] chp_i[*] chp_q[*]}]
set_output_delay -clock clk -max [expr {3.5 - $core}] $chips
set_output_delay -clock clk -min [expr {-$core}] $chips
set requests [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock cfg_clk -max [expr {$config + 10.0}] $requests
set_input_delay -clock cfg_clk -min $config $requests
set answers [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay -clock cfg_clk -max [expr {10.0 - $config}] $answers
set_output_delay -clock cfg_clk -min [expr {-$config}] $answers
puts "model check: constraints set"

# worst slack at each port
foreach delay {max min} {
  foreach path [find_timing_paths -from [concat $samples $requests] -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1] {
    puts [format "model check: port %s %s %.4f" $delay [get_full_name [get_property $path startpoint]] \
      [get_property $path slack]]
  }
  foreach path [find_timing_paths -to [concat $chips $answers] -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1] {
    puts [format "model check: port %s %s %.4f" $delay [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
puts "model check: end"
