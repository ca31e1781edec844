# Hand-off views of a routed level

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings backend_$settings.tcl]
read_libraries
read_db $results/07_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out $results/views
file mkdir $out

# Write the LEF once, from the slow session
if {[info exists ::env(WRITE_LEF)]} {
  set lef [open $out/$level.lef w]

  # Pins, each kept open by its layer's spacing
  set openings {}
  foreach shape [write_lef_pins $lef] {
    lassign $shape name use x0 y0 x1 y1
    set spacing [expr {$use in {POWER GROUND} ? 0 : [[$tech findLayer $name] getSpacing]}]
    dict lappend openings $name [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] \
      [expr {$y1 + $spacing}]]
  }

  # Keep the tracks that the floorplan left free open as well
  set free_tracks 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$box dx] < [$die dx]} {
      continue
    }
    set spacing [$layer getSpacing]
    dict lappend openings [$layer getName] [list [$die xMin] [expr {[$box yMin] - $spacing}] [$die xMax] \
      [expr {[$box yMax] + $spacing}]]
    incr free_tracks
  }

  # Block each layer whole but for the openings. Each band between the
  # openings' edges is cut into the stretches that no opening covers. The
  # blockage is given the least width of its layer, because the level's own
  # wires beside the openings are that narrow, and a wide blockage would ask
  # the wide-metal spacing of every wire into a pin.
  puts $lef "  OBS"
  foreach name $VIEW_OBSTRUCTION_LAYERS {
    puts $lef [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $name [expr {[[$tech findLayer $name] getWidth] / double($dbu)}]]
    set windows {}
    foreach window [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}] {
      lassign $window x0 y0 x1 y1
      lappend windows [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
        [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
    }
    set edges [list [$die yMin] [$die yMax]]
    foreach window $windows {
      lappend edges [lindex $window 1] [lindex $window 3]
    }
    set edges [lsort -integer -unique $edges]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      set covered {}
      foreach window $windows {
        if {[lindex $window 1] <= $low && [lindex $window 3] >= $high} {
          lappend covered [list [lindex $window 0] [lindex $window 2]]
        }
      }
      set x [$die xMin]
      foreach span [lsort -integer -index 0 $covered] {
        if {[lindex $span 0] > $x} {
          puts $lef "      [lef_rect [list $x $low [lindex $span 0] $high]]"
        }
        set x [expr {max($x, [lindex $span 1])}]
      }
      if {$x < [$die xMax]} {
        puts $lef "      [lef_rect [list $x $low [$die xMax] $high]]"
      }
    }
  }
  puts $lef "  END\nEND $level\n\nEND LIBRARY"
  close $lef
  puts "views: wrote $out/$level.lef, $free_tracks free tracks kept open"
}

# Time the level without the port drivers. The scan enable is left free, so
# that the model keeps the shift paths.
write_model_sdc $out/$level.model.sdc
set ::clock_tree_built 1
read_sdc $out/$level.model.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $SCAN_ENABLE]
read_spef $results/final/$level.spef

# Write the timing view of this corner
set name ${level}_[dict get $VIEW_CORNERS $corner]
write_timing_model -library_name $name $out/$name.lib
puts "views: wrote $out/$name.lib"
