include = "signoff/tcr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tcr.v"
def = "build/flow/orfs/results/ihp-sg13g2/tcr/base/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/tcr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcr_shift.sdc"]

# register port answers, half the cfg_clk period
[[timing.port]]
name = ["cfg_ack", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 10.0]

# sram bist port, half the clk period
[[timing.port]]
name = ["bist_en", "bist_bank", "bist_addr", "bist_wen", "bist_ren", "bist_wdata"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "bist_rdata"
modes = ["func"]
output_ns = [0.0, 3.9]

# scan, half the period of the chain's clock in functional mode
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 3.9]

# scan enable, whose tree to every flop takes most of the clk period
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 3.9]

# scan shift, half the shift period on every data port
[[timing.port]]
name = ["scan_in", "smp_*", "frm_strobe", "bist_en", "bist_bank", "bist_addr", "bist_wen", "bist_ren", "bist_wdata",
  "cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out", "chp_*", "bist_rdata", "cfg_ack", "cfg_rdata"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_req", "u_regs.commit_ack", "u_regs.snapshot_req", "u_regs.snapshot_ack", "u_regs.apply_waiting",
  "u_regs.need_load", "u_regs.cfg_reset_seen"]
reason = "four-phase handshake and status flags, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed_*"]
reason = "the committed set holds still from the commit request until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_*"]
reason = "the status snapshot holds still once its acknowledge has been synchronized"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n", "u_regs.u_cfg_reset_sync.release_out"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through a synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after placement"
