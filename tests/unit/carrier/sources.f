rtl/tcr_clock_gate.sv
rtl/tcr_sincos_rom.sv
rtl/tcr_atan_rom.sv
rtl/tcr_carrier_derotator.sv
rtl/tcr_carrier_nco.sv
rtl/tcr_carrier_correlator.sv
rtl/tcr_carrier_phase_detector.sv
rtl/tcr_carrier_loop_filter.sv
rtl/tcr_carrier_pilot.sv
rtl/tcr_carrier_frame.sv
rtl/tcr_carrier.sv
tests/unit/carrier/tcr_carrier_tb.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
