# Power recovery on a routed level
#
# Reads a routed database (START_ODB) and takes out the buffers whose names
# RECOVER_BUFFERS gives, off the clock trees and off the paths between the
# ports and the first registers. Those paths, their wires, the clock trees,
# the scan stitch and every other cell stay where they are, so that the
# level's port timing and clock arrival stay as they were. The level is
# then repaired with the build's options and routed again where nets
# changed, and written as 08_recover for the finishing stage.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings backend_$settings.tcl]

read_corners
read_db $::env(START_ODB)
read_modes

# The start came from a DEF, which holds no rules of the supply
# connections: give them again for the cells and fill that the stages add
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_wire_values
set_wire_rc -clock -layer $CTS_CLOCK_LAYER
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]

# Take the options that only some tools know from their hook
set extract_tool_args {}
source_hook

# Cells on the paths between the ports and the first registers, clock
# ports left out
proc port_path_cells {} {
  set block [ord::get_db_block]
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend clock_nets [[$bterm getNet] getName]
      }
    }
  }
  set cells [dict create]
  foreach direction {INPUT OUTPUT} {
    set frontier {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] eq $direction && $net ne "NULL" && [$net getName] ni $clock_nets
          && [$net getSigType] ni {POWER GROUND}} {
        lappend frontier $net
      }
    }
    set seen [dict create]
    while {[llength $frontier]} {
      set net [lindex $frontier end]
      set frontier [lrange $frontier 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(DFF|SDF|ICG)} [$master getName]] || [$master isBlock]} {
          continue
        }
        set onward [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$onward} {
          continue
        }
        dict set cells [$inst getName] $inst
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} {
            continue
          }
          if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
            lappend frontier $next
          }
        }
      }
    }
  }
  return [dict values $cells]
}

# Each net's pins, to find the nets that the change touches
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

# Keep the port paths, their nets, and every cell on those nets, the
# registers at the ends and the side loads included: a cell resized or
# taken out beside a port path changes that path's load, and with it the
# port's arcs. The clock nets are not port paths.
set kept_cells {}
set kept_nets {}
proc keep_cell {inst} {
  global kept_cells
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
set path_cells [port_path_cells]
foreach inst $path_cells {
  keep_cell $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend kept_nets $net
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {![$master isBlock] && [$master getType] ne "BLOCK"} {
        keep_cell [$other getInst]
      }
    }
  }
}

# Keep the registers, clock gates and tree buffers too: a register resized
# anywhere changes the load of its leaf of the tree, and with it the clock's
# arrival at the port registers
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG)} $master] || [string match clk* [$inst getName]]} {
    keep_cell $inst
  }
}
puts "recover: [llength $path_cells] cells on the port paths; [llength $kept_cells] cells kept with [llength $kept_nets] nets"

# The buffers to take out: names that RECOVER_BUFFERS gives, buffers alone,
# on no clock net and not kept
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^BUF} $master] || [string match clk* $name]} {
    continue
  }
  set match 0
  foreach pattern $RECOVER_BUFFERS {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  if {!$match} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend names $name
  }
}
puts "recover: [llength $names] buffers to take out"

# Time before the change, on the extracted wires
read_spef $::env(START_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# Take the buffers out and repair, on the global routes. The scan enable
# is freed for the slew repair, as in the flow's repair stage.
set before [net_signatures]
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -placement
report_worst_slack -max -digits 1
remove_buffers {*}$names
unset_case_analysis [get_ports $SCAN_ENABLE]
repair_design
set_case_analysis 0 [get_ports $SCAN_ENABLE]
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN

# Legalize the new and resized cells alone: the others are locked where
# they stand
set moving 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr moving
  }
}
puts "recover: $moving new or resized cells to legalize, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Route again every net whose pins changed, and every new one
set after [net_signatures]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "recover: $rerouted nets changed"
global_route -end_incremental -congestion_report_file $results/reports/08_recover_congestion.rpt
set start [clock seconds]
detailed_route -output_drc $results/reports/08_recover_drc.rpt -bottom_routing_layer $DRT_BOTTOM_LAYER \
  -top_routing_layer $DRT_TOP_LAYER -verbose 1
puts [format "recover: detailed route took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
check_antennas -report_file $results/reports/08_recover_antenna.rpt

# Hold rounds on the extracted wires: the buffers that were taken out made
# some paths quicker than the repair on estimates saw. Each round pads what
# misses the hold margin, legalizes the new cells alone and routes their
# nets.
extract_to $results/08_recover_0.spef
for {set round 1} {$round <= 2} {incr round} {
  set worst [worst_slack -min]
  puts [format "recover: hold round %d, worst hold slack %.1f ps" $round $worst]
  if {$worst >= $HOLD_MARGIN} {
    break
  }
  set before [net_signatures]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $HOLD_MARGIN
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set after [net_signatures]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/reports/08_recover_drc.rpt -bottom_routing_layer $DRT_BOTTOM_LAYER \
    -top_routing_layer $DRT_TOP_LAYER -verbose 1
  check_antennas -report_file $results/reports/08_recover_antenna.rpt
  extract_to $results/08_recover_$round.spef
}

# Let go of the marks that this stage set
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
write_stage 08_recover
extract_to $results/08_recover.spef
report_stage 08_recover
