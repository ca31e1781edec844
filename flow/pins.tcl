# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Sort the ports into their interfaces, in bus order
set placed_ports {}
set pin_groups {}
foreach {group patterns} $PIN_GROUPS {
  set ports {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap object [get_ports -quiet $pattern] {get_full_name $object}]] {
      if {![dict exists $placed_ports $port]} {
        dict set placed_ports $port $group
        lappend ports $port
      }
    }
  }
  dict set pin_groups $group $ports
  puts "pins: $group, [llength $ports] ports"
}
foreach port [lmap object [get_ports *] {get_full_name $object}] {
  if {![dict exists $placed_ports $port]} {
    error "pins: port $port belongs to no interface"
  }
}

if {$PIN_EDGE eq "bottom"} {
  # Share the edge among the interfaces by their pin counts, and alternate
  # the layers within each, so that neighbouring pins stand on two layers.
  set low [expr {[$die xMin] / double($dbu) + $PIN_EDGE_KEEPOUT}]
  set high [expr {[$die xMax] / double($dbu) - $PIN_EDGE_KEEPOUT}]
  set count [dict size $placed_ports]
  set step [expr {($high - $low - $PIN_GROUP_GAP * ([dict size $pin_groups] - 1)) / $count}]
  set tracks {}
  foreach layer $PIN_LAYERS {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    dict set tracks $layer [lmap value [$grid getGridPatternX 0] {expr {$value / double($dbu)}}]
  }
  set position $low
  dict for {group ports} $pin_groups {
    set index 0
    foreach port $ports {
      set layer [lindex $PIN_LAYERS [expr {$index % [llength $PIN_LAYERS]}]]
      lassign [dict get $tracks $layer] origin - pitch
      set x [expr {$origin + round(($position + ($index + 0.5) * $step - $origin) / $pitch) * $pitch}]
      place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
      incr index
    }
    set position [expr {$position + $index * $step + $PIN_GROUP_GAP}]
  }
} else {
  # Put each interface on its edge of the spine, in bus order
  set low [lindex $SPINE_AREA 1]
  set high [lindex $SPINE_AREA 3]
  foreach {group edge} $PIN_GROUP_EDGES {
    set ports [dict get $pin_groups $group]
    set_io_pin_constraint -pin_names $ports -region $edge:$low-$high
    set_io_pin_constraint -pin_names $ports -group -order
  }
  place_pins -hor_layers $PIN_HOR_LAYERS -ver_layers $PIN_VER_LAYERS -min_distance 2 -min_distance_in_tracks
}
puts "pins: placed [dict size $placed_ports] pins"
