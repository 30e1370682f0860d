set block [ord::get_db_block]

# Via4 cuts of the supply nets, by net
set cuts [dict create]
foreach net {VDD VSS} {
  dict set cuts $net {}
  foreach sw [[$block findNet $net] getSWires] {
    foreach box [$sw getWires] {
      if {![$box isVia]} continue
      foreach cut [$box getViaBoxes] {
        if {[[$cut getTechLayer] getName] eq "Via4"} {
          dict lappend cuts $net [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
        }
      }
    }
  }
}

# every sram supply band takes vias from the Metal5 straps
# VDD! also has a few full-height stripes, which are left out so that its 38.8 um band is counted alone.
set missing 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$inst getBBox]
  set inside [dict create]
  foreach net {VDD VSS} {
    dict set inside $net [lmap cut [dict get $cuts $net] {
      lassign $cut lx ly ux uy
      expr {$lx >= [$box xMin] && $ux <= [$box xMax] && $ly >= [$box yMin] && $uy <= [$box yMax] ? $cut : [continue]}
    }]
  }
  foreach pin {VDD! VDDARRAY! VSS!} {
    set iterm [$inst findITerm $pin]
    set count 0
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      if {$pin eq "VDD!" && [$rect dy] > [[$inst getMaster] getHeight] / 2} continue
      foreach cut [dict get $inside [[$iterm getNet] getName]] {
        lassign $cut lx ly ux uy
        if {$lx >= [$rect xMin] && $ux <= [$rect xMax] && $ly >= [$rect yMin] && $uy <= [$rect yMax]} { incr count }
      }
    }
    puts "pdn: [$inst getName] [$inst getOrient] $pin $count cuts"
    if {$count == 0} { incr missing }
  }
}
if {$missing} {
  error "pdn: $missing sram supply pins have no via from the Metal5 straps"
}
