set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "OUTPUT"} continue
      set next [[$pin getInst] findITerm CLK]
      if {$next eq "NULL"} { set next [[$pin getInst] findITerm A] }
    }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} { return $pin }
  }
  return "NULL"
}

# drop tie cells and buffers left without loads, back along their inputs
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap pin [$net getITerms] { expr {[$pin getIoType] eq "INPUT" ? $pin : [continue]} }]
    if {[llength $loads]} return
    set driver [driver_of $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc new_buffer {block name x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan flops by clock domain
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lappend flops $inst
  dict set domain $inst [clock_root [$inst findITerm CLK]]
}

# segments: a flop whose only load is the next flop's data pin of the same domain is followed by that flop, so a
# synchronizer's first stage never ends a chain nor feeds a third flop
set next [dict create]
set previous [dict create]
set head [dict create]
foreach inst $flops { dict set head $inst $inst }
foreach inst $flops {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} continue
  set loads [lmap pin [$q getITerms] {
    expr {[$pin getIoType] eq "INPUT" && [$pin getInst] ne $inst ? $pin : [continue]}
  }]
  if {[llength $loads] != 1 || [llength [$q getBTerms]]} continue
  set load [lindex $loads 0]
  set follower [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $follower]} continue
  if {[dict get $domain $follower] ne [dict get $domain $inst] || [dict exists $previous $follower]} continue
  if {[dict get $head $inst] eq $follower} continue
  dict set next $inst $follower
  dict set previous $follower $inst
  set start [dict get $head $inst]
  for {set member $follower} {$member ne ""} {set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]} {
    dict set head $member $start
  }
}

# chains of each clock, in a snake over bands of rows, cut into equal lengths between segments
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set unassigned [lmap inst $flops { expr {[dict get $domain $inst] ni $chain_clocks ? [$inst getName] : [continue]} }]
if {[llength $unassigned]} {
  error "scan stitch: [llength $unassigned] flops on no chain clock, such as [lindex $unassigned 0]"
}
set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set starts {}
  foreach inst $flops {
    if {[dict get $domain $inst] ne $clock || [dict exists $previous $inst]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend starts [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set numbers [lsearch -all -exact $chain_clocks $clock]
  set total [llength [lmap inst $flops { expr {[dict get $domain $inst] eq $clock ? 1 : [continue]} }]]
  set count 0
  foreach start [lsort -integer -index 0 [lsort -integer -index 1 $starts]] {
    set number [lindex $numbers [expr {min([llength $numbers] - 1, $count * [llength $numbers] / $total)}]]
    for {set member [lindex $start 2]} {$member ne ""} {set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]} {
      dict lappend chains $number $member
      incr count
    }
  }
}

# wiring: scan input port, buffer, flops from Q to SCD, buffer, scan output port
dict for {number members} $chains {
  set port [$block findBTerm "scan_in\[$number\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$number"]
    $port connect $port_net
  }
  set buffer [new_buffer $block "scan_in_buffer_$number" [[$port getBBox] xCenter] [expr {[[$block getCoreArea] yMax] - 4000}]]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_chain_${number}_in"]
  [$buffer findITerm X] connect $net

  foreach inst $members {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $net
    }
  }

  set port [$block findBTerm "scan_out\[$number\]"]
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" && [llength [$port_net getITerms]] == 1} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_chain_${number}_out"]
    $port connect $port_net
    set buffer [new_buffer $block "scan_out_buffer_$number" [[$port getBBox] xCenter] [expr {[[$block getCoreArea] yMax] - 4000}]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  drop_unloaded $old
  puts "scan stitch: chain $number [dict get $domain [lindex $members 0]] [llength $members] flops"
}
