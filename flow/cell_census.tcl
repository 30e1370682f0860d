read_db $::env(CENSUS_ODB)

# every instance with its master and footprint, fill and macros included, so that the script that reads the
# table decides what counts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $::env(CENSUS_OUT) w]
puts $table "instance\tmaster\ttype\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  puts $table [join [list [$inst getName] [$master getName] [$master getType] $area] \t]
}
close $table
puts "census: [llength [$block getInsts]] instances of [$block getName] in $::env(CENSUS_OUT)"
