read_db $::env(FILL_INPUT)

# fill area, the die less the edge keep-out
# The fill takes the core alone by default, which leaves the die's margins of 11.34 um north and south of it
# empty, and the rules' space to the outline is not counted from the die's edge. The area names both instead.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set edge $::env(FILL_EDGE)
set area [list [expr {[$die xMin] / $dbu + $edge}] [expr {[$die yMin] / $dbu + $edge}] \
  [expr {[$die xMax] / $dbu - $edge}] [expr {[$die yMax] / $dbu - $edge}]]
puts "fill: area $area"

density_fill -rules $::env(FILL_CONFIG) -area $area

write_db $::env(FILL_OUTPUT)
