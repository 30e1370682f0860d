set clk_period 7.843
set cfg_period 20.0

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register port clock
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.24 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test mode off
# scan_mode is static and low in the application, where it leaves every clock gate and reset synchronizer in use.
set_case_analysis 0 [get_ports scan_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# samples and frame strobe
set samples [get_ports {smp_valid smp_i[*] smp_q[*] frm_strobe}]
set_input_delay {*}$core -max 3.1 $samples
set_input_delay {*}$core -min 0.0 $samples

# chips
set chips [get_ports {chp_valid[*] chp_pilot[*] chp_i[*] chp_q[*]}]
set_output_delay {*}$core -max 3.5 $chips
set_output_delay {*}$core -min 0.0 $chips

# sram bist port
set bist_in [get_ports {bist_en bist_bank[*] bist_addr[*] bist_wen bist_ren bist_wdata[*]}]
set_input_delay {*}$core -max 3.9 $bist_in
set_input_delay {*}$core -min 0.0 $bist_in
set_output_delay {*}$core -max 3.9 [get_ports {bist_rdata[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_rdata[*]}]

# register port
set requests [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$config -max 10.0 $requests
set_input_delay {*}$config -min 0.0 $requests
set_output_delay {*}$config -max 10.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$config -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# scan, chain 7 on cfg_clk and the others on clk
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 3.9 $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_input_delay {*}$config -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 3.9 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$config -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[7]}]
# scan_en reaches every flop, so its own tree takes most of the period and the port gets 1.0 ns
set_input_delay {*}$core -max 1.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$config 0.0 [get_ports cfg_rst_n]
# rst_n and cfg_rst_n are asserted asynchronously and only their release is synchronized, so the wire to each
# synchronizer is bounded and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clock crossings
# clk and cfg_clk are asynchronous, and every signal between them goes through a two-stage synchronizer or is held
# until one has settled, so the crossing delay is bounded by the clk period and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# the same bound applies to the flags and status going back to the register port, and to scan_en, which is timed
# on clk, at the register port's flops.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
