set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# each flop to its scan twin, scan enable wired and scan input on its own output until the chains are stitched
# the twin has two pins more, so the flop is rebuilt under its own name rather than swapped in place.
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  foreach {pin net} $nets { [$twin findITerm $pin] connect $net }
  odb::dbInst_destroy $inst
  [$twin findITerm SCE] connect $scan_en
  if {[dict exists $nets Q]} { [$twin findITerm SCD] connect [dict get $nets Q] }
  dict incr swapped $master_name
}
puts "scan swap: $swapped"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCE] eq "NULL" && ![string match sg13g2_*lgcp* [$master getName]]} {
    puts "scan swap: [$inst getName] ([$master getName]) stays off the chains"
  }
}
