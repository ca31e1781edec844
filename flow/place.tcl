# Detailed placement stage

source [file join [file dirname [info script]] load.tcl]
read_stage 02_spares
set_wire_values
set_dont_use $DONT_USE_CELLS
source_hook

# Repair slew, load and fanout. The scan enable is held at 0 by case
# analysis, which keeps repair off its net, so it is freed for the repair.
estimate_parasitics -placement
set_max_fanout $MAX_FANOUT [current_design]
unset_case_analysis [get_ports $SCAN_ENABLE]
repair_design
set_case_analysis 0 [get_ports $SCAN_ENABLE]

# Mend setup on paths that the slew repair lengthened
estimate_parasitics -placement
repair_timing -setup

# Legalize
detailed_placement -max_displacement $DPL_MAX_DISPLACEMENT
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $results/reports/03_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/03_place_limits.rpt
set scan_enable [get_nets $SCAN_ENABLE]
puts "place: $SCAN_ENABLE drives [llength [get_pins -of_objects $scan_enable -filter direction==input]] pins"
write_stage 03_place

# Estimate congestion by a global route, which is not saved
global_route -allow_congestion -verbose -congestion_report_file $results/reports/03_place_congestion.rpt
