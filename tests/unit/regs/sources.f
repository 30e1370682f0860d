rtl/tcr_sync.sv
rtl/tcr_reset_sync.sv
rtl/tcr_clock_gate.sv
rtl/tcr_regs.sv
tests/unit/regs/tcr_regs_tb.sv
