# Power recovery on a routed level
#
# Reads a routed database (START_ODB, with START_DEF and START_SPEF) and
# takes out the buffers whose names RECOVER_BUFFERS gives, off the clock
# trees and off the paths between the ports and the first registers. Those
# paths, their wires, the clock trees, the scan stitch and every other cell
# stay where they are, and the router keeps new wires off the tracks beside
# the port paths and gives way on the kept nets last, so that the level's
# port timing and clock arrival move as little as they can. The level is
# then repaired with the build's options and routed again where nets
# changed, and written as 08_recover for the next stage.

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

# Find the clock nets from the port registers up to the clock ports. A
# buffer taken out beside a port path or one of these nets, and its nets
# routed anew, changes the coupling of the kept wires, and with it the port
# arcs (2.3 fF more on a result_data net, and 3.9 ps more arrival at the
# port registers, when only the port paths' cells were kept).
set port_registers {}
foreach inst $kept_cells {
  if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
    lappend port_registers $inst
  }
}
set clock_nets [dict create]
foreach inst $port_registers {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend frontier [$iterm getNet]
    }
  }
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
            lappend frontier [$input getNet]
          }
        }
      }
    }
  }
}
# Write the kept port and clock nets, for the router and the checks below
proc write_names {path names} {
  set file [open $path w]
  puts $file [join $names \n]
  close $file
}
write_names $results/08_recover_ports.txt [lmap net $kept_nets {$net getName}]
write_names $results/08_recover_clocks.txt [dict keys $clock_nets]
write_names $results/08_recover_kept.txt [concat [lmap net $kept_nets {$net getName}] [dict keys $clock_nets]]

# Keep the nets that run beside them too, with every cell on them, where
# RECOVER_NEIGHBOUR_LENGTH gives the least length run beside them (um) and
# the RECOVER_*NEIGHBOUR_TRACKS settings how far. The build keeps none:
# those of 5 um and more, a track from the port nets and two from the clock
# nets, kept 2,412 buffers in and cost 0.11 mW at full load and 0.003 mW at
# idle, over release 1.2's idle power, and moved the worst port arc by
# 3 ps alone (run record "Low-power build").
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set neighbours {}
if {[info exists RECOVER_NEIGHBOUR_LENGTH]} {
  foreach {list tracks} [list ports $RECOVER_NEIGHBOUR_TRACKS clocks $RECOVER_CLOCK_NEIGHBOUR_TRACKS] {
    puts [exec $python [file join [file dirname [info script]] neighbours.py] near --def $::env(START_DEF) \
      --lef $::env(TECH_LEF) --nets $results/08_recover_$list.txt --tracks $tracks \
      --length $RECOVER_NEIGHBOUR_LENGTH --out $results/08_recover_near_$list.txt 2>@ stderr]
    set file [open $results/08_recover_near_$list.txt]
    lappend neighbours {*}[split [string trim [read $file]] \n]
    close $file
  }
}
set kept_names [dict create]
foreach name [concat [lmap net $kept_nets {$net getName}] [dict keys $clock_nets]] {
  dict set kept_names $name 1
}
set neighbours [lsort -unique [lmap name $neighbours {expr {[dict exists $kept_names $name] ? [continue] : $name}}]]
write_names $results/08_recover_neighbours.txt $neighbours
foreach name $neighbours {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend kept_nets $net
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      keep_cell [$iterm getInst]
    }
  }
}
puts "recover: [dict size $clock_nets] clock nets reach [llength $port_registers] port registers,\
  [llength $neighbours] nets beside them kept"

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
set masters [cell_masters]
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

# Legalize the new and resized cells alone
lassign [legalize_changed $masters] moving locked
puts "recover: $moving new or resized cells legalized, $locked locked"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Route again every net whose pins changed, and every new one
set rerouted [unroute_changed $before [net_signatures]]
puts "recover: $rerouted nets changed"

# Hold the kept routes as they are, where the settings ask. With
# RECOVER_KEPT_FIRST, the kept port, clock and neighbour nets are the
# router's first nets, which give way last, so that its repairs rip up
# others before them. With RECOVER_GUARD_LOWEST, blockages on the free
# stretches of the tracks beside the port nets, from that layer up, keep
# new wires from running next to them, where they would add coupling
# (2.0 fF more on one result_data net without them); the layers below are
# left free for pin access, and the blockages stay until the last route.
set guards {}
if {[info exists RECOVER_GUARD_LOWEST]} {
  write_def $results/08_recover_unrouted.def
  puts [exec $python [file join [file dirname [info script]] neighbours.py] guard \
    --def $results/08_recover_unrouted.def --lef $::env(TECH_LEF) --nets $results/08_recover_ports.txt \
    --lowest $RECOVER_GUARD_LOWEST --out $results/08_recover_guard.txt 2>@ stderr]
  file delete $results/08_recover_unrouted.def
  set tech [ord::get_db_tech]
  set file [open $results/08_recover_guard.txt]
  while {[gets $file line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    lappend guards [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  close $file
  puts "recover: [llength $guards] blockages beside the kept port nets"
}
set route_options {}
if {[info exists RECOVER_KEPT_FIRST] && $RECOVER_KEPT_FIRST} {
  set first_nets {}
  foreach list {kept neighbours} {
    set file [open $results/08_recover_$list.txt]
    lappend first_nets {*}[split [string trim [read $file]] \n]
    close $file
  }
  set route_options [list -first_nets $first_nets]
}
global_route -end_incremental -congestion_report_file $results/reports/08_recover_congestion.rpt
set start [clock seconds]
detailed_route -output_drc $results/reports/08_recover_drc.rpt -bottom_routing_layer $DRT_BOTTOM_LAYER \
  -top_routing_layer $DRT_TOP_LAYER {*}$route_options -verbose 1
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
  set masters [cell_masters]
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $HOLD_MARGIN
  legalize_changed $masters
  unroute_changed $before [net_signatures]
  global_route -end_incremental
  detailed_route -output_drc $results/reports/08_recover_drc.rpt -bottom_routing_layer $DRT_BOTTOM_LAYER \
    -top_routing_layer $DRT_TOP_LAYER {*}$route_options -verbose 1
  check_antennas -report_file $results/reports/08_recover_antenna.rpt
  extract_to $results/08_recover_$round.spef
}

# Take the blockages out again
foreach guard $guards {
  odb::dbObstruction_destroy $guard
}

# Count the kept nets whose routes the stage changed
write_def $results/08_recover_routes.def
puts [exec $python [file join [file dirname [info script]] neighbours.py] compare --def $::env(START_DEF) \
  --other $results/08_recover_routes.def --nets $results/08_recover_kept.txt $results/08_recover_neighbours.txt \
  2>@ stderr]
file delete $results/08_recover_routes.def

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
