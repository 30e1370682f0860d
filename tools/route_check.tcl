read_db $::env(ODB_FILE)

# opens and dangling wires, by metal alone
set faults [check_wiring -verbose]
puts "route check: $faults wiring faults"

# signal nets with pins on two or more cells or ports and no wire
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} { puts "route check: unrouted [$net getName]" }
  }
}
puts "route check: $unrouted unrouted nets"
