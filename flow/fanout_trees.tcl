set block [ord::get_db_block]
set db [ord::get_db]

# repeaters of a synthesized fan-out tree
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc load_pins {net} {
  lmap pin [$net getITerms] { expr {[$pin getIoType] eq "INPUT" ? $pin : [continue]} }
}

# every load behind a net's repeaters, with its polarity, and the repeaters passed on the way
proc collect_loads {net parity} {
  set loads {}
  set repeaters {}
  foreach pin [load_pins $net] {
    set inst [$pin getInst]
    set output [lindex [lmap out [$inst getITerms] { expr {[$out getIoType] eq "OUTPUT" ? $out : [continue]} }] 0]
    if {[is_repeater $inst] && ([$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] == 0)} {
      lappend repeaters $inst
      if {[$output getNet] eq "NULL"} continue
      lassign [collect_loads [$output getNet] [expr {$parity ^ [is_inverter $inst]}]] more passed
      lappend loads {*}$more
      lappend repeaters {*}$passed
    } else {
      lappend loads [list $pin $parity]
    }
  }
  return [list $loads $repeaters]
}

proc pin_location {pin} {
  set box [[$pin getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# groups of at most size nodes, as few as can be, by cutting along the longer side in proportion to the groups
# that each part will hold
proc split_groups {nodes size} {
  set count [llength $nodes]
  if {$count <= $size} { return [list $nodes] }
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {round($count * double($groups / 2) / $groups)}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_groups [lrange $sorted $cut end] $size]
}

# a buffer tree from the root net to the nodes ({x y pin}), built level by level from the loads up to a single
# buffer, with at most fanout loads on each net; the buffers stand at the centre of their loads.
# repair leaves the tree alone, since its buffering of long nets strings the loads into chains of repeaters.
proc build_tree {root nodes fanout name} {
  set block [ord::get_db_block]
  set level 0
  set count 0
  while {[llength $nodes] > 1} {
    set size [expr {$level == 0 ? 4 : ($level == 1 ? 8 : 16)}]
    set master [[ord::get_db] findMaster sg13g2_buf_$size]
    set parents {}
    foreach group [split_groups $nodes $fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap node $group { lindex $node 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap node $group { lindex $node 1 }]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master ${name}_tree_${level}_$count]
      set net [odb::dbNet_create $block ${name}_fanout_${level}_$count]
      incr count
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      lappend ::fanout_tree_parts $buffer $net
      foreach node $group {
        set pin [lindex $node 2]
        $pin disconnect
        $pin connect $net
      }
      lappend parents [list $x $y [$buffer findITerm A]]
    }
    set nodes $parents
    incr level
  }
  set pin [lindex $nodes 0 2]
  $pin disconnect
  $pin connect $root
  return [list $level $count]
}

# a net and its repeaters become one buffer tree for each polarity of its loads
proc rebuild_net {root fanout name} {
  set block [ord::get_db_block]
  lassign [collect_loads $root 0] loads repeaters
  set sinks [llength $loads]
  foreach parity {0 1} {
    set nodes {}
    foreach load $loads {
      lassign $load pin polarity
      if {$polarity == $parity} { lappend nodes [list {*}[pin_location $pin] $pin] }
    }
    if {![llength $nodes]} continue
    set net $root
    if {$parity} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] ${name}_tree_inverted]
      set net [odb::dbNet_create $block ${name}_fanout_inverted]
      set driver [lindex [lmap pin [$root getITerms] { expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]} }] 0]
      lassign {0 0} x y
      if {$driver ne ""} { lassign [pin_location $driver] x y }
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $root
      [$inverter findITerm Y] connect $net
    }
    lassign [build_tree $net $nodes $fanout ${name}_$parity] levels buffers
    puts "fan-out tree: [$root getName] polarity $parity, [llength $nodes] loads, $levels levels, $buffers buffers"
  }
  foreach inst $repeaters {
    set output [lindex [lmap pin [$inst getITerms] { expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]} }] 0]
    set net [$output getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "fan-out tree: [$root getName] had $sinks loads behind [llength $repeaters] repeaters"
}

# roots: input ports by name, and the output of each reset synchronizer, followed past the single cell that
# bypasses it in scan mode
set fanout_roots {}
foreach name $::env(FANOUT_TREE_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "fan-out tree: no port $name" }
  set net [$bterm getNet]
  # the port's own input buffer stays
  set loads [load_pins $net]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    set inst [[lindex $loads 0] getInst]
    set net [[$inst findITerm X] getNet]
  }
  lappend fanout_roots [list $net $name]
}
proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} { return [$pin getNet] }
  }
  return "NULL"
}

# the flop's widest net within two cells of its output
foreach pattern $::env(FANOUT_TREE_FLOPS) {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    incr found
    set widest [[$inst findITerm Q] getNet]
    set nets [list $widest]
    foreach step {1 2} {
      set next {}
      foreach net $nets {
        foreach pin [load_pins $net] {
          set cell [$pin getInst]
          if {[is_repeater $cell] || [$cell findITerm CLK] ne "NULL"} continue
          set output [output_net $cell]
          if {$output ne "NULL"} { lappend next $output }
        }
      }
      set nets $next
      foreach net $nets {
        if {[llength [lindex [collect_loads $net 0] 0]] > [llength [lindex [collect_loads $widest 0] 0]]} {
          set widest $net
        }
      }
    }
    lappend fanout_roots [list $widest [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]]
  }
  if {!$found} { error "fan-out tree: no flop matches $pattern" }
}

set ::fanout_tree_parts {}
foreach root $fanout_roots {
  rebuild_net {*}[lrange $root 0 0] $::env(FANOUT_TREE_LIMIT) [lindex $root 1]
}
foreach part $::fanout_tree_parts { $part setDoNotTouch 1 }
