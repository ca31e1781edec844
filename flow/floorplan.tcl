# Floorplan stage

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]

# Read the netlist
read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Make the die and rows
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
puts "floorplan: die {$DIE_AREA}, core {$CORE_AREA}, [llength [$block getRows]] rows"

# Lay the tracks
source $platform/openRoad/make_tracks.tcl
dict for {layer x_offset} $TRACK_OFFSETS {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pattern_x [$grid getGridPatternX 0]
  set pattern_y [$grid getGridPatternY 0]
  odb::dbTrackGrid_destroy $grid
  make_tracks $layer -x_offset $x_offset -x_pitch [expr {[lindex $pattern_x 2] / double($dbu)}] \
    -y_offset [expr {[lindex $pattern_y 0] / double($dbu)}] -y_pitch [expr {[lindex $pattern_y 2] / double($dbu)}]
  puts "floorplan: $layer tracks from x = $x_offset um"
}

# Place the blocks and macros of the top
if {[info exists ::env(BLOCKS_TCL)]} {
  source $::env(BLOCKS_TCL)
  foreach master [concat $BLOCK_NAMES $MACRO_NAMES] {
    foreach inst [get_cells -filter "ref_name == $master"] {
      set db_inst [$block findInst [get_full_name $inst]]
      if {![$db_inst isFixed]} {
        error "floorplan: [get_full_name $inst] ($master) is not placed"
      }
      set box [$db_inst getBBox]
      puts [format "floorplan: %-40s %-5s %9.3f %9.3f" [get_full_name $inst] [$db_inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }

  # Check that no two blocks or macros overlap and all lie in the die
  set die [$block getDieArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "floorplan: [$inst getName] leaves the die"
      }
      foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          error "floorplan: [$inst getName] overlaps [$other getName]"
        }
      }
      lappend placed $inst
    }
  }

  # Keep the top's cells in the spine
  set spine_low [expr {round([lindex $SPINE_AREA 1] * $dbu)}]
  set spine_high [expr {round([lindex $SPINE_AREA 3] * $dbu)}]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "floorplan: removed $removed rows outside the spine"

  # Keep cells off the macros' edges
  set halo [expr {round($MACRO_HALO * $dbu)}]
  foreach inst [get_cells -filter "ref_name == [join $MACRO_NAMES]"] {
    set box [[$block findInst [get_full_name $inst]] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# Place the pins
source $flow_dir/pins.tcl

# Place taps
source $flow_dir/tapcell.tcl

# Build the power grid
source $flow_dir/pdn.tcl

# Leave every third M6 track to the top
if {[info exists M6_FREE_TRACK_STEP]} {
  set layer [[ord::get_db_tech] findLayer M6]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set half [expr {[$layer getWidth] / 2}]
  set clearance [expr {$half + [$layer getSpacing [expr {round($PDN_M6_WIDTH * $dbu)}]]}]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set die [$block getDieArea]
  set free 0
  for {set index 0} {$index < $count} {incr index $M6_FREE_TRACK_STEP} {
    set y [expr {$origin + $index * $step}]
    set clear 1
    foreach strap $straps {
      if {$y + $clearance > [lindex $strap 0] && $y - $clearance < [lindex $strap 1]} {
        set clear 0
      }
    }
    if {$clear} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
      incr free
    }
  }
  puts "floorplan: $free of $count M6 tracks kept free for the top"
}

# Swap in scan flops
source $flow_dir/scan_swap.tcl

# Report
report_design_area
check_setup -verbose > $results/reports/01_check_setup.rpt
write_stage 01_floorplan
