# Global route stage

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings backend_$settings.tcl]

# Read the tree at the slow and fast corners
read_corners
read_design 04_cts
read_modes
set_wire_values
set_wire_rc -clock -layer $CTS_CLOCK_LAYER
set_dont_use $DONT_USE_CELLS
source_hook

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
repair_stage
global_route -end_incremental -congestion_report_file $results/reports/05_grt_congestion.rpt

# Check antennas, which the platform's LEF gives no rules for
check_antennas -report_file $results/reports/05_grt_antenna.rpt

# Report
estimate_parasitics -global_routing
report_stage 05_grt
write_stage 05_grt
