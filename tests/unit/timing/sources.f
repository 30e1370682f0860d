rtl/tcr_timing_product.sv
rtl/tcr_timing_detector.sv
rtl/tcr_timing_filter.sv
rtl/tcr_timing_nco.sv
rtl/tcr_timing_select.sv
rtl/tcr_timing.sv
tests/unit/timing/tcr_timing_tb.sv
