# ECO stage: spare connections

source [file join [file dirname [info script]] .. flow load.tcl]
set eco_build $::env(ECO_BUILD)

# Read the released top and the plan
read_db $::env(START_ODB)
source $::env(ECO_PLAN)
set block [ord::get_db_block]

# Free each changed pin from its net. Spares and their tie nets are kept
# against the tools' own edits, so the flags come off first.
set moved {}
foreach edit $eco_edits {
  lassign $edit name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  lappend moved [list $iterm $net]
}

# Join each pin to its new net
set created 0
foreach entry $moved {
  lassign $entry iterm name
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    incr created
  }
  $iterm connect $net
}
puts "eco: [llength $moved] pins moved, $created nets created"

# Remove the wires of every net that gained or lost a pin
set cleared 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || $loads < 1} {
    error "eco: net $name has $drivers drivers and $loads loads"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of $cleared of [llength $eco_nets] nets removed"

write_db $eco_build/08_connect.odb
write_def $eco_build/08_connect.def
puts "eco: wrote $eco_build/08_connect.odb and 08_connect.def"
