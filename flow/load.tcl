# Libraries and settings of one level

set platform $::env(PLATFORM_DIR)

# Read the standard cells of one corner
proc read_cells {corner vt_list args} {
  global platform
  foreach vt $vt_list {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty {*}$args [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
}

# The power analysis sources this file for read_cells alone, without a
# level.
if {![info exists ::env(LEVEL)]} {
  return
}

set level $::env(LEVEL)
set results $::env(RESULTS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {[info exists ::env(OUTLINE_TCL)]} {
  source $::env(OUTLINE_TCL)
}
# A level's settings are those of its own name, unless SETTINGS names
# another set: a speed grade builds the same design from settings of its
# own.
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : $level}]
source [file join [file dirname [info script]] settings $settings.tcl]
set_thread_count $::env(THREADS)
file mkdir $results/reports

proc read_physical {} {
  global platform VT_LIST MACRO_NAMES
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $VT_LIST {
    read_lef [glob $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_*.lef]
  }
  foreach macro $MACRO_NAMES {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    if {$lef ne ""} {
      read_lef $lef
    }
  }
}

proc read_libraries {} {
  global platform VT_LIST MACRO_NAMES corner
  read_cells $corner $VT_LIST

  # The macros have one typical view, which stands for every corner.
  foreach macro $MACRO_NAMES {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach lib [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
    if {$lib ne ""} {
      read_liberty $lib
    }
  }
}

proc read_stage {stage} {
  global results
  read_libraries
  read_db $results/$stage.odb
  read_sdc $::env(SDC)
}

proc write_stage {stage} {
  global results

  # Tie every new cell to the supplies, and stop on any left open
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "stage: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr open
      }
    }
  }
  if {$open} {
    error "stage: $open supply pins are unconnected"
  }

  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
  puts "stage: wrote $results/$stage.odb, $stage.def and $stage.v"
}

proc set_wire_values {} {
  global platform MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT
  source $platform/setRC.tcl
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
  set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
}

# Back-end stages
#
# The stages from the clock tree on time the slow and fast corners of
# backend_LEVEL.tcl together, and the top times its slices by their routed
# views.

proc read_corners {} {
  global platform VT_LIST MACRO_NAMES CORNERS BLOCK_VIEWS
  define_corners {*}$CORNERS
  foreach corner $CORNERS {
    read_cells $corner $VT_LIST -corner $corner
    foreach macro $MACRO_NAMES {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    if {[dict exists $BLOCK_VIEWS $corner]} {
      read_liberty -corner $corner [dict get $BLOCK_VIEWS $corner]
    }
  }
}

# Read a stage's database. With -abstract, a level with blocks takes their
# routed abstract in place of the placement's, which the database holds
# under the same name, so the level is read again from the stage's DEF,
# with its supply connections.
proc read_design {stage {option ""}} {
  global results BLOCK_ABSTRACT
  if {$option eq "-abstract" && [info exists BLOCK_ABSTRACT]} {
    set ::env(BLOCK_LEFS) $BLOCK_ABSTRACT
    read_physical
    read_def $results/$stage.def
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    puts "stage: blocks take the abstract of $BLOCK_ABSTRACT"
    keep_spares
  } else {
    read_db $results/$stage.odb
  }
}

# Keep the spares again after a level is read from its DEF, which holds no
# dont_touch: every spare but the flops, the groups' tie nets and the
# revision field's tie cells with their partners
proc keep_spares {} {
  global results
  set plan $results/02_spares.plan.tcl
  if {![file exists $plan]} {
    return
  }
  namespace eval ::spare_plan [list source $plan]
  set block [ord::get_db_block]
  set kept 0
  foreach cell $::spare_plan::spare_cells {
    lassign $cell name master_name x y orient group role
    if {$role ne "flop"} {
      [$block findInst $name] setDoNotTouch 1
      incr kept
    }
    [$block findNet ${group}_inputs] setDoNotTouch 1
  }
  foreach entry $::spare_plan::revision_partners {
    lassign $entry tie_name tie_x y name
    [$block findInst $tie_name] setDoNotTouch 1
    [$block findInst $name] setDoNotTouch 1
    incr kept 2
  }
  puts "stage: $kept spare and revision cells kept"
}

# Read the functional constraints behind the built tree
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Read the functional and shift modes behind the built tree. The shift mode
# is timed at the fast corner alone, so that hold repair sees the scan and
# reset paths that the functional mode's case analysis and exceptions hide.
# The flow's clock slew limit is set after the constraints, so that it
# holds whether or not they give one.
proc read_modes {} {
  global CLOCK_MAX_SLEW SHIFT_LIBRARIES
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC)
  set_propagated_clock [all_clocks]
  set_max_transition $CLOCK_MAX_SLEW -clock_path [all_clocks]
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene shift_FF -mode shift -liberty [lmap library [get_libs $SHIFT_LIBRARIES] {get_name $library}]
  set_propagated_clock [all_clocks]
}

# Repair slew, load, setup and hold at both corners, and legalize. The scan
# enable is freed for slew repair, which skips nets held by case analysis,
# so that its tree is repaired too.
proc repair_stage {} {
  global SCAN_ENABLE SETUP_MARGIN HOLD_MARGIN
  unset_case_analysis [get_ports $SCAN_ENABLE]
  repair_design
  set_case_analysis 0 [get_ports $SCAN_ENABLE]
  repair_timing -setup -setup_margin $SETUP_MARGIN
  repair_timing -hold -hold_margin $HOLD_MARGIN
  detailed_placement
  check_placement -verbose
}

# Edits on a routed level
#
# A stage that edits a routed level legalizes its new and resized cells
# alone, with the others locked where they stand, and routes again only the
# nets whose pins changed.

# Each net's pins, to find the nets that an edit touches
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Each cell's master, to find the new and resized cells
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize the cells that are new or resized since the masters were taken,
# and those named movable; return the counts of the cells that could move
# and of those locked
proc legalize_changed {masters {movable {}}} {
  set moving 0
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && $name ni $movable} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr moving
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [list $moving [llength $locked]]
}

# Take the wires off every net whose pins changed between two signatures,
# and return how many nets changed
proc unroute_changed {before after} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  return $changed
}

# Options that only some tools take come from their hook
proc source_hook {} {
  if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    uplevel #0 [list source $::env(PNR_HOOK)]
  }
}

# Extract the routed wires into a SPEF, and time with it
proc extract_to {spef} {
  global platform extract_tool_args
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_tool_args
  write_spef $spef
  read_spef $spef
}

# Report the clocks, slack, area and limits of a stage
proc report_stage {stage} {
  global results CORNERS
  foreach corner $CORNERS {
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
  foreach corner $CORNERS {
    report_checks -path_delay min_max -scenes $corner -group_path_count 5 -sort_by_slack -format full_clock_expanded \
      -digits 1 > $results/reports/${stage}_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/${stage}_limits.rpt
}

# Views
#
# The abstract of the placed slice and the views of a routed level share
# their head, pins and timing constraints.

proc lef_rect {box} {
  global dbu
  return [format "RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# Write the head of a level's LEF and its pins, and return each pin shape
# as {layer use xmin ymin xmax ymax}
proc write_lef_pins {lef} {
  global level dbu
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO $level\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $level 0 0 ;"
  puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}]]
  set shapes {}
  foreach bterm [$block getBTerms] {
    set use [$bterm getSigType]
    if {$use ni {POWER GROUND CLOCK}} {
      set use SIGNAL
    }
    puts $lef "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
    foreach bpin [$bterm getBPins] {
      puts $lef "    PORT"
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend shapes [list $layer $use {*}$rect]
        puts $lef "      LAYER $layer ;\n        [lef_rect $rect]"
      }
      puts $lef "    END"
    }
    puts $lef "  END [$bterm getName]"
  }
  return $shapes
}

# Write the constraints of a timing view. The port drivers are left out,
# because the timing model would otherwise fold them into every arc.
proc write_model_sdc {path} {
  set sdc_in [open $::env(SDC)]
  set sdc_out [open $path w]
  foreach line [split [read $sdc_in] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out
}
