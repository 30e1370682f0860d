rtl/tcr_sram.sv
tests/unit/sram/tcr_sram_tb.sv
