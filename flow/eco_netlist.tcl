read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco netlist: no net $name" }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco netlist: no instance $name" }
  return $inst
}

proc pin_of {inst name} {
  set pin [$inst findITerm $name]
  if {$pin eq "NULL"} { error "eco netlist: [$inst getName] has no pin $name" }
  return $pin
}

# The reset and scan enable trees are dont_touch, which forbids any change of their pins, so each edit lifts it for
# its own moment and puts it back.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

proc detach {iterm} {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

# a load that is no diode
proc live_loads {net} {
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} continue
    if {[string match sg13g2_antenna* [[[$pin getInst] getMaster] getName]]} continue
    incr loads
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# patch lines, one Tcl list each
set released {}
set touched {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set words [lassign $line kind]
  switch $kind {
    cell {
      lassign $words name master
      odb::dbInst_create $block [$db findMaster $master] $name
    }
    net {
      lassign $words name
      if {[$block findNet $name] ne "NULL"} { error "eco netlist: net $name exists" }
      odb::dbNet_create $block $name
    }
    connect {
      lassign $words name pin net
      attach [pin_of [find_inst $block $name] $pin] [find_net $block $net]
      lappend touched $net
    }
    rewire {
      lassign $words name pin net
      set iterm [pin_of [find_inst $block $name] $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend released [[$iterm getNet] getName]
        detach $iterm
      }
      attach $iterm [find_net $block $net]
      lappend touched $net
    }
    output {
      lassign $words port net
      set bterm [$block findBTerm $port]
      set old [$bterm getNet]
      set driver {}
      foreach pin [$old getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} { set driver [$pin getInst] }
      }
      # the port's own buffer stays, on the new net
      if {$driver ne {} && [[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
        set iterm [pin_of $driver A]
        lappend released [[$iterm getNet] getName]
        detach $iterm
        attach $iterm [find_net $block $net]
      } else {
        lappend released [$old getName]
        $bterm disconnect
        $bterm connect [find_net $block $net]
      }
      lappend touched $net
    }
    register {
      lassign $words name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    scan {
      # an added flop goes into the chain right after a released flop on the same clock
      lassign $words name sibling
      set inst [find_inst $block $name]
      set sibling [find_inst $block $sibling]
      attach [pin_of $inst SCE] [[pin_of $sibling SCE] getNet]
      set q [[pin_of $sibling Q] getNet]
      foreach pin [$q getITerms] {
        if {[[$pin getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [[$pin getInst] getName]]} {
          detach $pin
          attach $pin [[pin_of $inst Q] getNet]
        }
      }
      foreach bterm [$q getBTerms] {
        $bterm disconnect
        $bterm connect [[pin_of $inst Q] getNet]
      }
      attach [pin_of $inst SCD] $q
      lappend touched [$q getName] [[[pin_of $inst Q] getNet] getName] [[[pin_of $inst SCE] getNet] getName]
    }
    unregister {
      # a removed flop leaves its chain closed behind it
      lassign $words name
      set inst [find_inst $block $name]
      set scan_in [[pin_of $inst SCD] getNet]
      set q [[pin_of $inst Q] getNet]
      foreach pin [$q getITerms] {
        if {$pin ne [pin_of $inst Q] && [[$pin getMTerm] getName] eq "SCD"} {
          detach $pin
          attach $pin $scan_in
        }
      }
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} { lappend released [[$pin getNet] getName] }
      }
      lappend touched [$scan_in getName]
      odb::dbInst_destroy $inst
    }
    swap {
      lassign $words name master
      [find_inst $block $name] swapMaster [$db findMaster $master]
    }
    rename {
      lassign $words name new_name
      [find_inst $block $name] rename $new_name
    }
    default { error "eco netlist: unknown patch line $line" }
  }
}
close $patch

# dead gates, back from each net that lost a load
set swept 0
set work [lsort -unique $released]
lappend touched {*}$work
while {[llength $work]} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [live_loads $net]} continue
  set driver {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} { set driver [$pin getInst] }
  }
  if {$driver ne {}} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    foreach pin [$driver getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
        lappend work [[$pin getNet] getName]
        lappend touched [[$pin getNet] getName]
      }
    }
    puts "eco netlist: swept [$driver getName] ([$master getName])"
    $driver setDoNotTouch 0
    foreach pin [$driver getITerms] {
      if {[$pin getNet] ne "NULL"} { [$pin getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $driver
    incr swept
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}

# nets whose wires the router must redo
set names [lsort -unique [lmap name $touched { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]]
set file [open $::env(ECO_NETS) w]
puts $file [join $names \n]
close $file
puts "eco netlist: [llength $names] nets touched, $swept cells swept"

write_db $::env(ECO_OUT)
write_verilog $::env(ECO_VERILOG)
