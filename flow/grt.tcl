# Global route stage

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
read_db $results/04_cts.odb

# Read the constraints behind the tree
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

set_wire_values
set_wire_rc -clock -layer $CTS_CLOCK_LAYER
set_dont_use $DONT_USE_CELLS

# Route
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/reports/05_grt_congestion.rpt -verbose

# Report timing on the routes before repair
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routes, then route the changed nets again
global_route -start_incremental

# Free the scan enable for slew repair, which skips nets held by case
# analysis, so that its tree is repaired too
unset_case_analysis [get_ports $SCAN_ENABLE]
repair_design
set_case_analysis 0 [get_ports $SCAN_ENABLE]
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/05_grt_congestion.rpt

# Check antennas, which the platform's LEF gives no rules for
check_antennas -report_file $results/reports/05_grt_antenna.rpt

# Report
estimate_parasitics -global_routing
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
    -digits 1 > $results/reports/05_grt_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/05_grt_limits.rpt
write_stage 05_grt
