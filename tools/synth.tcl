lassign $argv top netlist sdc
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries, slow corner, the SRAM last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/$sram.lef

# scan flops come in after the floorplan, clock gates only where the RTL places them
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written, each holding its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# logic is optimized across modules but each cell keeps its module's path, which the floorplan's regions query
# the window keeps its own border, so that its 48:1 read multiplexers stay with its registers and only the read
# ports leave its region.
set_keep_hierarchy -all -across tcr_window
set_flatten_separator .

# wires are priced against area, since without it the window's read multiplexers overflow the router on four
# layers (a tenth of the die over capacity, against one in twenty with it, for 8% more cell area)
set_layout_estimate -figures {wire_price 0.5}

read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# inner stages guide the equivalence checker and leave the netlist as it is
set stages {}
if {[info exists ::env(STAGES)]} {
  set stages [list -stages $::env(STAGES)]
}
synthesize -effort high {*}$stages
write_netlist -flat -paths $netlist

report_design_area
report_cell_usage -flat
report_wns -max
report_tns -max
report_checks -path_count 5 -group_path_count 3 -format end
