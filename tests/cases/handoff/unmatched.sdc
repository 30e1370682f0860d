current_design tcr
create_clock -name clk -period 7.8430 [get_ports {clk}]
set_clock_uncertainty -setup 0.2400 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {valid_reg/CLK}] [get_ports {smp_vald}]
set_input_delay 3.1000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {valid_reg/CLK}] [get_ports {smp_vald}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay -reference_pin [get_pins {valid_reg/CLK}] [get_ports {rst_n}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 7.8430
set_false_path -hold -from [get_ports {rst_n}]
set_load -pin_load 0.0100 [get_ports {chp_valid}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_vald}]
