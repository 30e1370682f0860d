foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS_SDC)

# the activity file sets its table in the namespace so, from which the clock-pin step takes the duties
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

# loads of every top-level cell, so that repair and tree cells can be charged to the units they drive
set loads [open $::env(POWER_LOADS) w]
puts $loads "driver\tload"
foreach inst [sta::network_leaf_instances] {
  set driver [plain_name $inst]
  if {[string first . $driver] >= 0} continue
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      puts $loads "$driver\t[plain_name [$load instance]]"
    }
  }
}
close $loads

proc internal_power {inst} {
  lindex [sta::instance_power $inst [sta::cmd_scene]] 0
}

set registers [all_registers -cells]
set full [dict create]
foreach inst $registers { dict set full $inst [internal_power $inst] }

# Every pin but the clock loses its transitions and keeps its duty, which weighs the clock pin's conditional
# tables. What internal power is left is the clock pin's. The duties come from the activity file's own table,
# since the timer's property rounds them to three places.
set quiet 0
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property [$pin liberty_port] is_register_clock] || [get_nets -quiet -of_objects $pin] eq ""} continue
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} { error "power groups: $name has no activity" }
    sta::set_power_pin_activity $pin 0.0 [lindex $::so::activity($name) 1]
    incr quiet
  }
}

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tclock_pin_w"
foreach inst $registers {
  set row [list [plain_name $inst] [get_property $inst ref_name] [dict get $full $inst] [internal_power $inst]]
  puts $table [join $row \t]
}
close $table
puts "power groups: [llength $registers] registers, $quiet pins set quiet"
