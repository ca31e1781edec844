# Finishing stage

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings backend_$settings.tcl]

# Read the routed level, or its ECO, at the slow and fast corners
read_corners
read_design [expr {[info exists ::env(FROM_STAGE)] ? $::env(FROM_STAGE) : "06_route"}]
read_constraints
set block [ord::get_db_block]

# Take the options that only some tools know from their hook
set extract_tool_args {}
source_hook

# Fill the rows
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Check that no row has a gap left
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set used 0
  foreach span [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}] {
    set used [expr {$used + max(0, min([lindex $span 1], [$box xMax]) - max([lindex $span 0], [$box xMin]))}]
  }
  if {$used < [$box dx]} {
    incr gaps
  }
}
puts "finish: [llength [$block getRows]] rows, $gaps with gaps"
if {$gaps} {
  error "finish: $gaps rows are not filled"
}

# Check the routes
drt::check_drc -output_file $results/reports/07_final_check_drc.rpt
check_antennas -report_file $results/reports/07_final_antenna.rpt

# Write the final views ahead of extraction, which drops the router's
# patches from the database. The netlist leaves out fill and taps.
write_stage 07_final
file mkdir $results/final
write_def $results/final/$level.def
write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $results/final/$level.v
puts "finish: wrote $results/final/$level.def and $level.v"

# Extract
extract_to $results/final/$level.spef
puts "finish: wrote $results/final/$level.spef"

# Analyze the supply drop from the bumps
if {[info exists BUMPS]} {
  set_layer_rc -layer M8 -resistance $M8_RESISTANCE
  set_layer_rc -layer M9 -resistance $M9_RESISTANCE
  foreach net {VDD VSS} {
    set sources [open $results/reports/07_final_$net.vsrc w]
    foreach bump $BUMPS {
      lassign $bump bump_net x y
      if {$bump_net eq $net} {
        puts $sources "$x, $y, $BUMP_SIZE, [dict get $SUPPLY_VOLTS $net]"
      }
    }
    close $sources
    analyze_power_grid -net $net -corner [lindex $CORNERS 0] -vsrc $results/reports/07_final_$net.vsrc \
      -voltage_file $results/reports/07_final_$net.voltage.csv
  }
}

# Report
report_stage 07_final
set scan_enable [get_nets -of_objects [get_ports $SCAN_ENABLE]]
puts "finish: $SCAN_ENABLE drives [llength [get_pins -of_objects $scan_enable -filter direction==input]] pins"
