# Clock tree stage

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings backend_$level.tcl]

# Read the slow and fast corners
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

# The top takes the routed slice's abstract in place of the placement's. The
# database holds the placement's under the same name, so the top is read
# again from the placement's DEF, with its supply connections.
if {[info exists BLOCK_ABSTRACT]} {
  set ::env(BLOCK_LEFS) $BLOCK_ABSTRACT
  read_physical
  read_def $results/03_place.def
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  puts "cts: slices take the abstract of $BLOCK_ABSTRACT"
} else {
  read_db $results/03_place.odb
}
read_sdc $::env(SDC)
set_wire_values
set_wire_rc -clock -layer $CTS_CLOCK_LAYER
set_dont_use $DONT_USE_CELLS

# Options that only some tools take come from their hook
set cts_tool_args {}
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}

# Buffer the ports, so that none meets logic directly
buffer_ports -inputs -outputs
detailed_placement

# Build the tree
set_max_transition $CLOCK_MAX_SLEW -clock_path [all_clocks]
clock_tree_synthesis -buf_list $CTS_BUF_LIST -root_buf $CTS_ROOT_BUF -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER {*}$cts_tool_args
report_cts -out_file $results/reports/04_cts_tree.rpt

# Legalize the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets now follow the tree, so the constraints are read again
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

estimate_parasitics -placement

# Repair at both corners. The scan enable is freed for slew repair, which
# skips nets held by case analysis, so that its tree is repaired too.
unset_case_analysis [get_ports $SCAN_ENABLE]
repair_design
set_case_analysis 0 [get_ports $SCAN_ENABLE]
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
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
    -digits 1 > $results/reports/04_cts_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/04_cts_limits.rpt
write_stage 04_cts
