# Global placement stage

source [file join [file dirname [info script]] load.tcl]
read_stage 01_floorplan
set_wire_values
set_dont_use $DONT_USE_CELLS
source_hook

# Place for wire length alone, to stitch the chains by location
global_placement -density $PLACE_DENSITY -random_seed $PLACE_SEED
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place again for timing and routes
set options [list -density $PLACE_DENSITY -random_seed $PLACE_SEED -skip_initial_place]
if {$GPL_TIMING_DRIVEN} {
  lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend options -routability_driven
}
global_placement {*}$options

# Stop on any endpoint that the constraints leave untimed
check_setup -verbose -unconstrained_endpoints > $results/reports/02_gpl_unconstrained.rpt
set report [open $results/reports/02_gpl_unconstrained.rpt]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [read $report] -> unconstrained
close $report
puts "gpl: $unconstrained unconstrained endpoints"
if {$unconstrained > 0} {
  error "gpl: unconstrained endpoints, see $results/reports/02_gpl_unconstrained.rpt"
}

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $results/reports/02_gpl_setup.rpt
write_stage 02_gpl
