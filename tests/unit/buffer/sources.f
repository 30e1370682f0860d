+define+FUNCTIONAL
rtl/tcr_clock_gate.sv
rtl/tcr_sram.sv
rtl/tcr_sincos_rom.sv
rtl/tcr_buffer_packer.sv
rtl/tcr_buffer_ring.sv
rtl/tcr_buffer_marks.sv
rtl/tcr_buffer_divider.sv
rtl/tcr_buffer_segments.sv
rtl/tcr_buffer_unpacker.sv
rtl/tcr_buffer_rotator.sv
rtl/tcr_buffer.sv
tests/unit/buffer/tcr_buffer_tb.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
