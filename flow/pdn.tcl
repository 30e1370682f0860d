# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# each Metal5 strap lies over a rail of its own net and is joined to it by single via stacks every 7.68 um,
# since one long via array would close Metal2 to Metal4 along the whole row. The straps stay under 1.4 um wide,
# from which the kit asks two cuts of every via that lands on them.
set row_height 3.78
set strap_width 1.2
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch [expr {12 * $row_height}] \
  -offset [expr {$row_height - $strap_width / 2}] -spacing [expr {$row_height - $strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -spacing 6.0
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 7.68 Metal3 7.68 Metal4 7.68}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# the srams have VDD! only in the 38.8 um band at their pin edge and VDDARRAY! over the rest, so the Metal5 straps
# repeat every 15.12 um to land in both bands in either orientation.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -starts_with POWER -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.0 -spacing 5.56
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
