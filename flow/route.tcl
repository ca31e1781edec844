# Detailed route stage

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
read_db $results/05_grt.odb

# Read the constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values

# Options that only some tools take come from their hook
set extract_tool_args {}
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}

# Route
set start [clock seconds]
detailed_route -output_drc $results/reports/06_route_drc.rpt -bottom_routing_layer $DRT_BOTTOM_LAYER \
  -top_routing_layer $DRT_TOP_LAYER -verbose 1
puts [format "route: detailed route took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# Check antennas, which the platform's LEF gives no rules for
check_antennas -report_file $results/reports/06_route_antenna.rpt

# Save before extraction, which stops on a route with opens or shorts
write_stage 06_route

# Extract and time
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_tool_args
write_spef $results/06_route.spef
read_spef $results/06_route.spef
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
    -digits 1 > $results/reports/06_route_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/06_route_limits.rpt
