# written by scripts/eco_frozen.py from the ECO's patch and log (make eco-frozen); not edited by hand
[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/tcr/eco/eco_0_routed.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the gates of the changed cones, renames the registers whose reset changed, and places its new cells with every other cell locked; nothing else moves"
except = [
  # registers whose reset changed, under their released and their patched names (4), which the clock tree sees as new sinks
  "u_regs.u_core_running_sync.sync_meta$_DFF_PP1_",
  "u_regs.u_core_running_sync.sync_meta$_DFF_P_",
  "u_regs.u_core_running_sync.sync_out$_DFF_PP1_",
  "u_regs.u_core_running_sync.sync_out$_DFF_P_",
  "u_regs.u_need_load_sync.sync_meta$_DFF_PP0_",
  "u_regs.u_need_load_sync.sync_meta$_DFF_P_",
  "u_regs.u_need_load_sync.sync_out$_DFF_PP0_",
  "u_regs.u_need_load_sync.sync_out$_DFF_P_",
]
