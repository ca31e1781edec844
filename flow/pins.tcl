# Pin placement

# Write the floorplan, with its tracks and unplaced ports, for the pin
# assignment
set pin_floorplan $results/01_pins.def
set pin_commands $results/01_pins.tcl
write_def $pin_floorplan

# Assign the pins
set arguments [list --def $pin_floorplan --out $pin_commands]
dict for {edge groups} $PIN_EDGES {
  foreach group $groups {
    lappend arguments --group $group $edge {*}[dict get $PIN_GROUPS $group]
  }
}
dict for {edge layers} $PIN_LAYERS {
  lappend arguments --layers $edge {*}$layers
}
if {[info exists PIN_EDGE_START]} {
  dict for {edge start} $PIN_EDGE_START {
    lappend arguments --start $edge $start
  }
  lappend arguments --pitch-tracks $PIN_PITCH_TRACKS --placed
} else {
  lappend arguments --keepout $PIN_EDGE_KEEPOUT --gap $PIN_GROUP_GAP
}
if {[info exists PIN_SPINE_EDGES]} {
  foreach edge $PIN_SPINE_EDGES {
    lappend arguments --region $edge [lindex $SPINE_AREA 1] [lindex $SPINE_AREA 3]
  }
}
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
exec $python [file join [file dirname [info script]] pins.py] {*}$arguments >@ stdout 2>@ stderr

# Place them, and stop on any port left without a pin
source $pin_commands
set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no pin"
  }
  incr count
}
puts "pins: placed $count pins"
