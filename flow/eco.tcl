# Timing ECO on a routed level

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings backend_$level.tcl]

# Read the slow and fast corners, with the extracted parasitics
define_corners {*}$CORNERS
foreach corner $CORNERS {
  foreach vt $VT_LIST {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $MACRO_NAMES {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {[dict exists $BLOCK_VIEWS $corner]} {
    read_liberty -corner $corner [dict get $BLOCK_VIEWS $corner]
  }
}
read_db $results/07_final.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
set_max_transition $CLOCK_MAX_SLEW -clock_path [all_clocks]

# Add the shift mode at the fast corner, so that hold repair sees the scan
# and reset paths that the functional mode's case analysis and exceptions
# hide
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_FF -mode shift -liberty [lmap library [get_libs $SHIFT_LIBRARIES] {get_name $library}]
set_propagated_clock [all_clocks]

foreach corner $CORNERS {
  read_spef -corner $corner $results/final/$level.spef
}
set_wire_values
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note each net's pins and each cell's master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
remove_fillers
global_route -start_incremental

# Free the scan enable for slew repair, which skips nets held by case
# analysis, so that its tree is repaired too
unset_case_analysis [get_ports $SCAN_ENABLE]
repair_design
set_case_analysis 0 [get_ports $SCAN_ENABLE]
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN

# Legalize, moving only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental

# Route the changed nets. A failed route on a routed block can come from
# nets that were not touched, so on failure every signal wire is taken off
# and the guides are routed again.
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

# Fill and save
filler_placement $FILL_CELLS
report_design_area
write_stage 08_eco
