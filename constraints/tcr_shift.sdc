set shift_period 40.0
set crossing_bound 7.843

# core clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register port clock
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.24 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# scan_mode opens every clock gate and bypasses the reset synchronizers, and scan_en selects the scan input of
# every flop, for as long as the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# both resets stay released while the chains shift, since the bypassed resets reach every flop directly.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]
set half [expr {$shift_period / 2}]

# scan chains, chain 7 on cfg_clk and the others on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $half $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $half $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$config -max $half [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config -max $half [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[7]}]

# core ports
set core_in [get_ports {smp_valid smp_i[*] smp_q[*] frm_strobe bist_en bist_bank[*] bist_addr[*] bist_wen bist_ren bist_wdata[*]}]
set core_out [get_ports {chp_valid[*] chp_pilot[*] chp_i[*] chp_q[*] bist_rdata[*]}]
set_input_delay {*}$core -max $half $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max $half $core_out
set_output_delay {*}$core -min 0.0 $core_out

# register port
set requests [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$config -max $half $requests
set_input_delay {*}$config -min 0.0 $requests
set_output_delay {*}$config -max $half [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$config -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# clock crossings
# the clocks stay asynchronous in shift and no chain crosses between them, so the functional crossings keep their
# bound from the functional mode and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
