# Slice abstract

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $results/03_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set out $results/abstract
file mkdir $out

# Write the LEF once, from the slow session
if {[info exists ::env(WRITE_LEF)]} {
  set lef [open $out/$level.lef w]
  set pin_boxes {}
  foreach shape [write_lef_pins $lef] {
    dict lappend pin_boxes [lindex $shape 0] [lrange $shape 2 end]
  }

  # Block M1 to M5 whole, with notches that keep the pins open
  puts $lef "  OBS"
  foreach name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    set spacing [$layer getSpacing]
    puts $lef "    LAYER $name ;"
    if {![dict exists $pin_boxes $name]} {
      puts $lef "      [lef_rect [list 0 0 $width $height]]"
      continue
    }
    set strip 0
    foreach rect [dict get $pin_boxes $name] {
      set strip [expr {max($strip, [lindex $rect 3] + $spacing)}]
    }
    puts $lef "      [lef_rect [list 0 $strip $width $height]]"
    set x 0
    foreach rect [lsort -integer -index 0 [dict get $pin_boxes $name]] {
      set left [expr {[lindex $rect 0] - $spacing}]
      if {$left > $x} {
        puts $lef "      [lef_rect [list $x 0 $left $strip]]"
      }
      set x [expr {[lindex $rect 2] + $spacing}]
    }
    if {$x < $width} {
      puts $lef "      [lef_rect [list $x 0 $width $strip]]"
    }
  }

  # Block M6 but for the free tracks, each with its spacing, and the supply
  # pins
  set layer [$tech findLayer M6]
  set spacing [$layer getSpacing]
  set open {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend open [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
  set free_tracks [llength $open]
  foreach rect [dict get $pin_boxes M6] {
    if {[lindex $rect 0] == 0 && [lindex $rect 2] == $width} {
      lappend open [list [lindex $rect 1] [lindex $rect 3]]
    }
  }
  puts $lef "    LAYER M6 ;"
  set y 0
  foreach band [lsort -integer -index 0 $open] {
    if {[lindex $band 0] > $y} {
      puts $lef "      [lef_rect [list 0 $y $width [lindex $band 0]]]"
    }
    set y [expr {max($y, [lindex $band 1])}]
  }
  if {$y < $height} {
    puts $lef "      [lef_rect [list 0 $y $width $height]]"
  }
  puts $lef "  END\nEND $level\n\nEND LIBRARY"
  close $lef
  puts "abstract: wrote $out/$level.lef, $free_tracks free M6 tracks"
}

# Time the block without the port drivers
write_model_sdc $out/$level.model.sdc
read_sdc $out/$level.model.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the timing view of this corner
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "abstract: wrote $out/${level}_$corner.lib"
