# Timing ECO on a routed level

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings backend_$settings.tcl]

# Read the routed level at the slow and fast corners. The extracted
# parasitics are read for every scene, the shift mode's included, which
# would otherwise be timed without wires.
read_corners
read_design 07_final
read_modes
read_spef $results/final/$level.spef
set_wire_values
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]

# Take the options that only some tools know from their hook
set extract_tool_args {}
source_hook

set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set planner [file join [file dirname [info script]] eco.py]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]

# The plans aim a guard above the margins, so that the new routes, which
# move slack by a few tenths of a ps, leave no endpoint below a margin.
set guard [expr {[info exists ::env(ECO_GUARD)] ? $::env(ECO_GUARD) : 2}]
set setup_aim [expr {$setup_margin + $guard}]
set hold_aim [expr {$hold_margin + $guard}]
set window 100
set path_count 200
set eco $results/eco
file delete -force $eco
file mkdir $eco

# Write the endpoints within the window, the failing setup paths and the
# failing limits of every scene, as the planner reads them
proc write_timing {folder} {
  global setup_aim window path_count
  file mkdir $folder
  foreach name {setup hold setup_paths limits} {
    close [open $folder/$name.rpt w]
  }
  foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    foreach name {setup hold setup_paths limits} {
      set file [open $folder/$name.rpt a]
      puts $file "scene $scene"
      close $file
    }
    report_checks -path_delay max -scenes $scene -slack_max $window -group_path_count 100000 -endpoint_path_count 1 \
      -format end -digits 1 -no_line_splits >> $folder/setup.rpt
    report_checks -path_delay min -scenes $scene -slack_max $window -group_path_count 100000 -endpoint_path_count 1 \
      -format end -digits 1 -no_line_splits >> $folder/hold.rpt
    report_checks -path_delay max -scenes $scene -slack_max $setup_aim -group_path_count $path_count \
      -endpoint_path_count 1 -format full -fields {capacitance slew} -digits 1 -no_line_splits \
      >> $folder/setup_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene -digits 1 -no_line_splits \
      >> $folder/limits.rpt
  }
}

# Write the masters with their pin shapes, and the cells that must stay
set file [open $eco/cells.txt w]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    puts $file "cell [$master getName] [$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          lappend shapes [expr {$layer eq "NULL" ? "via" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax]
        }
      }
      puts $file "pin [$mterm getName] [$mterm getIoType] $shapes"
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "dont_touch [$inst getName]"
  }
}
close $file

# Name nets whose wires the edits make wrong, to be routed again. Their
# wires are set aside while the edits are judged, since the tool takes the
# wires off a net that gets a buffer, and put back after it.
proc eco_reroute {names} {
  global block eco_reroute_nets eco_aside
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the plan names net $name, which is not in the design"
    }
    if {[$net getWire] ne "NULL" && ![dict exists $eco_aside $name]} {
      set wire [$net getWire]
      odb::dbWire_detach $wire
      dict set eco_aside $name $wire
    }
    lappend eco_reroute_nets $name
  }
}

# Take out a buffer that a rejected plan put in, found by its name's prefix
proc eco_remove_buffer {prefix} {
  set cells [get_cells -quiet ${prefix}*]
  if {[llength $cells] != 1} {
    error "eco: [llength $cells] cells match the buffer $prefix"
  }
  remove_buffers $cells
}

# Plan, make and judge the edits, one kind at a time, before any route. Each
# kind is timed on the extracted parasitics of the nets that it left alone,
# and is taken back unless it mended misses of its kind and made none new or
# worse.
set edits 0
set plans {}
set eco_reroute_nets {}
set eco_movable {}
set rejected {}
set step 0
set accepted 0
set timed ""
for {set round 1} {$round <= $rounds} {incr round} {
  set kept 0
  foreach kind {limits setup hold} {
    # A kind that was taken back is planned again only once the design has
    # changed since
    if {[dict exists $rejected $kind] && [dict get $rejected $kind] == $accepted} {
      continue
    }
    incr step
    set folder $eco/[format %02d $step]_${kind}_$round
    file mkdir $folder
    if {$timed eq ""} {
      write_timing $folder
      write_def $folder/design.def
      set timed $folder
      set first $folder
    }
    set failed [catch {exec $python $planner plan --level $level --kind $kind --reports $timed \
      --def $timed/design.def --cells $eco/cells.txt --dont-use {*}$DONT_USE_CELLS --round $round \
      --setup-margin $setup_aim --hold-margin $hold_aim --window $window --out $folder/plan.tcl \
      2>@ stderr} output]
    puts $output
    if {$failed || ![regexp {plans (\d+) edits} $output -> count]} {
      error "eco: the planner failed on $kind in round $round"
    }
    if {$count == 0} {
      continue
    }

    # Make the edits and judge them
    if {![info exists existing]} {
      set existing {}
      foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
      }
    }
    set reroute $eco_reroute_nets
    set movable $eco_movable
    set eco_aside {}
    source $folder/plan.tcl
    write_timing $folder/applied
    set failed [catch {exec $python $planner judge --kind $kind --before $timed --after $folder/applied \
      --setup-margin $setup_aim --hold-margin $hold_aim 2>@ stderr} output]
    puts $output
    if {$failed || ![regexp {judged (accepted|rejected)} $output -> verdict]} {
      error "eco: the judgement of $kind in round $round failed"
    }
    if {$verdict eq "accepted"} {
      lappend plans $folder/plan.json
      incr edits $count
      incr kept
      incr accepted
      write_def $folder/applied/design.def
      set timed $folder/applied
    } else {
      source $folder/plan_undo.tcl
      set eco_reroute_nets $reroute
      set eco_movable $movable
      dict set rejected $kind $accepted
      puts "eco: $kind edits of round $round taken back"
    }
    dict for {name wire} $eco_aside {
      odb::dbWire_attach $wire [$block findNet $name]
    }
  }
  if {$kept == 0} {
    break
  }
}
puts "eco: $edits edits kept from [llength $plans] plans"

if {$edits} {
  # Legalize the new cells and the resized ones that the plans let move
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing $name] && $name ni $eco_movable} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off the nets that the plans name. The edits were made
  # before any route, so the global route is run whole, and the detailed
  # route keeps the wires left and routes the nets without.
  set names [lsort -unique $eco_reroute_nets]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $names] nets to route again"
  foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $results/reports/08_eco_congestion.rpt

  # Route the changed nets. A detailed route on a routed level can stop on a
  # pin without access that no edit touched (DRT-1231), so on failure every
  # signal wire is taken off and the guides are routed again.
  if {[catch {detailed_route -bottom_routing_layer $DRT_BOTTOM_LAYER -top_routing_layer $DRT_TOP_LAYER \
        -output_drc $results/reports/08_eco_drc.rpt -verbose 1} message]} {
    puts "eco: detailed route stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -bottom_routing_layer $DRT_BOTTOM_LAYER -top_routing_layer $DRT_TOP_LAYER \
      -output_drc $results/reports/08_eco_drc.rpt -verbose 1
  }
  check_antennas -report_file $results/reports/08_eco_antenna.rpt
  extract_to $results/08_eco.spef
}

# Time the result, save it, and prove that it changed what the plans say and
# made no miss new or worse
write_timing $eco/after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
write_stage 08_eco
set failed [catch {exec $python $planner check --before $first --after $eco/after \
  --before-def $first/design.def --after-def $results/08_eco.def --plans {*}$plans \
  --ignore-masters {*}$FILL_CELLS --setup-margin $setup_margin --hold-margin $hold_margin 2>@ stderr} output]
puts $output
if {$failed} {
  error "eco: the check of the edits failed"
}
