set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
puts "sdc check: views read"

# constraints
# A command that fails stops the rest of the file, which the check must report rather than end the session.
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "sdc check: stopped [string map {\n { }} $message]"
} else {
  puts "sdc check: constraints read"
}

# setup findings
set clean [with_output_to_variable findings {check_setup -verbose}]
foreach line [split [string trim $findings] \n] {
  puts "sdc check: finding $line"
}
puts "sdc check: end, check_setup returned $clean"
