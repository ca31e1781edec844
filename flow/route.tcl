# Detailed route stage

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings backend_$settings.tcl]

# Read the global routes at the slow and fast corners
read_corners
read_design 05_grt
read_constraints
set_wire_values

# Take the options that only some tools know from their hook
set extract_tool_args {}
source_hook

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
extract_to $results/06_route.spef
report_stage 06_route
