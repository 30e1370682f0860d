rtl/tcr_clock_gate.sv
rtl/tcr_farrow_cubic.sv
rtl/tcr_farrow.sv
tests/unit/farrow/tcr_farrow_tb.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
