# tcr: chip-timing and carrier recovery macro, one flat level
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 100,000 placed cells
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 127.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.843
uncertainty_ns = [0.05, 0.24]

# register port clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

# scan shift, every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# samples from the decimator
[[timing.port]]
name = ["smp_*", "frm_strobe"]
modes = ["func"]
input_ns = [0.0, 3.1]

# register port requests
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.0, 10.0]

# chips to the despreader
[[timing.port]]
name = "chp_*"
modes = ["func"]
output_ns = [0.0, 3.5]

# sustained throughput at 2.0 samples per chip
[[goal]]
figure = "bench_chips_per_cycle"
min = 1.999

# outline fixed at rtl freeze: 1.4:1 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4555000

# the kit's density minima hold over the whole chip, TopMetal2 included, so the chip checks them
