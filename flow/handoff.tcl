# timing model of one corner, and the abstract, from the final layout
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner $::env(HANDOFF_CORNER)
set views [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells sram
read_liberty $libs/sg13g2_stdcell_$cells.lib
read_liberty $libs/$::env(SRAM_MASTER)_$sram.lib
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name tcr_$corner $::env(HANDOFF_DIR)/tcr_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/tcr.lef

  # netlist without fill and decap, but with the antenna diodes, which the parasitics and the layout hold
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/tcr.v
}
